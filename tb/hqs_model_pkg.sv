// ----------------------------------------------------------------------------
// hqs_model_pkg.sv : reference model and scoreboard of Reelfoot-HQS
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package hqs_model_pkg;

  // ==========================================================================
  // Sizes, fields and register map
  // ==========================================================================

  localparam int PORTS            = 8;
  localparam int CLASSES_PER_PORT = 8;
  localparam int INDEXES          = 16;
  localparam int CLASSES          = 64;
  localparam int SUBSCRIBERS      = 1024;
  localparam int CLASS_SHAPER     = SUBSCRIBERS;
  localparam int PORT_SHAPER      = SUBSCRIBERS + CLASSES;
  localparam int SHAPERS          = SUBSCRIBERS + CLASSES + PORTS;

  localparam int CYCLES_PER_TICK  = 8;
  localparam int WALK_CYCLES      = 256;
  localparam int ELAPSED_MAX      = 32767;
  localparam int LEVEL_MIN        = -(1 << 23);
  localparam int LENGTH_MAX       = 16383;
  localparam int DEFICIT_MIN      = -8192;
  localparam int DEFICIT_MAX      = 8191;
  localparam int RATE_FULL        = 65280;
  localparam int RATE_MAX         = 65535;
  localparam int BURST_FULL       = 65535;

  localparam logic [31:0] ID_VALUE = 32'h4851_5301;

  localparam int ADDR_ID          = 'h0000;
  localparam int ADDR_TICK        = 'h0001;
  localparam int PORT_BASE        = 'h0100;
  localparam int CLASS_BASE       = 'h0200;
  localparam int SUB_BASE         = 'h2000;

  localparam int WORD_RATES       = 0;
  localparam int WORD_BURSTS      = 1;
  localparam int WORD_WEIGHT      = 2;
  localparam int WORD_STATE       = 3;
  localparam int WORD_CLEVEL      = 4;
  localparam int WORD_PLEVEL      = 5;
  localparam int WORD_STAMP       = 6;
  localparam int WORD_SPARE       = 7;

  // ==========================================================================
  // Indexes and addresses
  // ==========================================================================

  function automatic int subscriber_of(int port, int class_in_port, int index);
    return (port << 7) | (class_in_port << 4) | index;
  endfunction

  function automatic int class_of(int subscriber);
    return subscriber >> 4;
  endfunction

  function automatic int port_of(int subscriber);
    return subscriber >> 7;
  endfunction

  function automatic int bank_of(int subscriber);
    return subscriber & 3;
  endfunction

  function automatic int class_shaper(int class_number);
    return CLASS_SHAPER + class_number;
  endfunction

  function automatic int port_shaper(int port);
    return PORT_SHAPER + port;
  endfunction

  function automatic bit is_subscriber(int shaper);
    return shaper < CLASS_SHAPER;
  endfunction

  function automatic int shaper_address(int shaper, int word);
    if (shaper < CLASS_SHAPER)
      return SUB_BASE + 8 * shaper + word;
    if (shaper < PORT_SHAPER)
      return CLASS_BASE + 8 * (shaper - CLASS_SHAPER) + word;
    return PORT_BASE + 8 * (shaper - PORT_SHAPER) + word;
  endfunction

  // Decode of a word address: shaper and word, or -1 for ID, TICK and unmapped
  function automatic int decode_shaper(int address, output int word);
    word = address & 7;
    if (address >= SUB_BASE && address < SUB_BASE + 8 * SUBSCRIBERS)
      return (address - SUB_BASE) >> 3;
    if (address >= CLASS_BASE && address < CLASS_BASE + 8 * CLASSES)
      return CLASS_SHAPER + ((address - CLASS_BASE) >> 3);
    if (address >= PORT_BASE && address < PORT_BASE + 8 * PORTS)
      return PORT_SHAPER + ((address - PORT_BASE) >> 3);
    return -1;
  endfunction

  // Bits of a write that a register keeps
  function automatic logic [31:0] writable_mask(int shaper, int word);
    if (shaper < 0)
      return 32'h0;
    case (word)
      WORD_RATES:  return 32'hffff_ffff;
      WORD_BURSTS: return 32'hffff_ffff;
      WORD_WEIGHT: return 32'h0000_000f;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic int sign_extend_level(logic [31:0] word);
    return int'({{8{word[23]}}, word[23:0]});
  endfunction

  function automatic int deficit_field(logic [31:0] weight_word);
    return int'({{18{weight_word[17]}}, weight_word[17:4]});
  endfunction

  function automatic int head_length_field(logic [31:0] weight_word);
    return int'(weight_word[31:18]);
  endfunction

  // ==========================================================================
  // Bucket arithmetic
  // ==========================================================================

  function automatic int elapsed_ticks(int now, int stamp);
    int difference;
    difference = (now - stamp) & 'hffff;
    return (difference > ELAPSED_MAX) ? ELAPSED_MAX : difference;
  endfunction

  function automatic longint bucket_cap(int burst);
    return longint'(burst) * 64;
  endfunction

  function automatic int refresh_level(int level, int elapsed, int rate, int burst);
    longint sum;
    sum = longint'(level) + ((longint'(elapsed) * longint'(rate)) >>> 8);
    if (sum > bucket_cap(burst))
      sum = bucket_cap(burst);
    return int'(sum);
  endfunction

  function automatic int debit_level(int level, int length);
    longint difference;
    difference = longint'(level) - longint'(length);
    if (difference < LEVEL_MIN)
      difference = LEVEL_MIN;
    return int'(difference);
  endfunction

  function automatic bit conforms(int level);
    return level > 0;
  endfunction

  function automatic bit committed_eligible(int committed_level, int peak_level);
    return conforms(committed_level) && conforms(peak_level);
  endfunction

  // One operation on one bucket: refresh, debit, compare
  function automatic int bucket_operation(int level, int stamp, int now, int rate, int burst,
                                          int length, output bit conform);
    int result;
    result = refresh_level(level, elapsed_ticks(now, stamp), rate, burst);
    result = debit_level(result, length);
    conform = conforms(result);
    return result;
  endfunction

  // Refill between two write-backs. Truncation loses less than one byte at
  // each write-back, and a refresh writes back only after a gain of 64 bytes,
  // so a bucket keeps at least 63/64 of its refill less the byte lost at the
  // write-back that ends the span. A whole number of bytes per tick loses
  // nothing.
  // The model splits time at the debits' earliest ticks, the block at its
  // own operations, and each truncates every addition. The sum of truncated
  // parts is at most the truncated whole, so where the rate has a fraction
  // the upper bound of a part is rounded up instead: the block may have
  // added it whole.
  function automatic longint refill_upper(int rate, longint ticks);
    if (ticks <= 0)
      return 0;
    return (ticks * rate + 255) >>> 8;
  endfunction

  function automatic longint refill_lower(int rate, longint ticks);
    longint gain;
    if (ticks <= 0)
      return 0;
    gain = (ticks * rate) >>> 8;
    if (rate % 256 == 0)
      return gain;
    gain = gain - (gain + 63) / 64 - 1;
    return (gain < 0) ? 0 : gain;
  endfunction

  function automatic longint capped(longint level, int burst);
    return (level > bucket_cap(burst)) ? bucket_cap(burst) : level;
  endfunction

  function automatic longint saturated_debit(longint level, int length);
    longint difference;
    difference = level - length;
    return (difference < LEVEL_MIN) ? LEVEL_MIN : difference;
  endfunction

  // ==========================================================================
  // Deficit round robin
  // ==========================================================================

  function automatic int quantum(int weight);
    return (weight + 1) * 256;
  endfunction

  function automatic int deficit_cost(int length);
    return (length + 3) >> 2;
  endfunction

  function automatic bit quantum_owed(bit credit, int deficit);
    return credit && (deficit <= 0);
  endfunction

  // Deficit after a grant's debit, before what a debt that outlasts one
  // quantum has added
  function automatic int deficit_debited(int deficit, bit add_quantum, int weight, int length);
    int result;
    result = deficit;
    if (add_quantum)
      result = (result + quantum(weight) > DEFICIT_MAX) ? DEFICIT_MAX : result + quantum(weight);
    result = result - deficit_cost(length);
    if (result < DEFICIT_MIN)
      result = DEFICIT_MIN;
    return result;
  endfunction

  // The next-round bit that a grant writes: the debit leaves a debt that one
  // more quantum clears
  function automatic bit next_round_after(int debited, int weight);
    return debited + quantum(weight) > 0;
  endfunction

  // Deficit that the weight memory holds after a grant, with no round start
  // of the class during its update. A debt that outlasts one quantum has the
  // quantum of the round start that it sits out added at once.
  function automatic int deficit_after_grant(int deficit, bit add_quantum, int weight, int length);
    int result;
    result = deficit_debited(deficit, add_quantum, weight, length);
    if (!next_round_after(result, weight))
      result = result + quantum(weight);
    return result;
  endfunction

  // Subscribers of one class served as the subscriber stage serves them, for
  // a class whose candidates with credit are never blocked at its picks
  class drr_model;
    int weight     [INDEXES];
    int deficit    [INDEXES];
    bit credit     [INDEXES];
    bit next_round [INDEXES];
    int pointer;

    function new();
      for (int index = 0; index < INDEXES; index++) begin
        weight[index]     = 0;
        deficit[index]    = 0;
        credit[index]     = 0;
        next_round[index] = 1;
      end
      pointer = 0;
    endfunction

    // Returns the index served, or -1 when no candidate is available
    function int serve(bit available [INDEXES], int length [INDEXES]);
      int  chosen;
      int  debited;
      bit  any_credit;
      bit  any_next_round;
      bit  any_candidate;
      any_credit     = 0;
      any_next_round = 0;
      any_candidate  = 0;
      for (int index = 0; index < INDEXES; index++) begin
        any_candidate  = any_candidate | available[index];
        any_credit     = any_credit | (available[index] & credit[index]);
        any_next_round = any_next_round | (available[index] & next_round[index]);
      end
      if (!any_candidate)
        return -1;

      // Round start: the next-round bits become credit, or every subscriber
      // gets credit when no candidate has the bit (two round starts at once)
      if (!any_credit)
        for (int index = 0; index < INDEXES; index++) begin
          credit[index]     = any_next_round ? next_round[index] : 1'b1;
          next_round[index] = 1;
        end

      chosen = -1;
      for (int step = 0; step < INDEXES && chosen < 0; step++) begin
        int index;
        index = (pointer + step) % INDEXES;
        if (available[index] && credit[index])
          chosen = index;
      end
      debited            = deficit_debited(deficit[chosen], quantum_owed(credit[chosen], deficit[chosen]),
                                           weight[chosen], length[chosen]);
      deficit[chosen]    = deficit_after_grant(deficit[chosen], quantum_owed(credit[chosen], deficit[chosen]),
                                               weight[chosen], length[chosen]);
      credit[chosen]     = debited > 0;
      next_round[chosen] = next_round_after(debited, weight[chosen]);
      pointer = (chosen + 1) % INDEXES;
      return chosen;
    endfunction
  endclass

  // ==========================================================================
  // Pick counters of the port and class levels
  // ==========================================================================

  class pick_counters;
    int size;
    int weight [];
    int count  [];
    int pointer;

    function new(int size);
      this.size = size;
      weight  = new[size];
      count   = new[size];
      for (int index = 0; index < size; index++) begin
        weight[index] = 0;
        count[index]  = 0;
      end
      pointer = 0;
    endfunction

    // Returns the candidate picked, or -1 when there is none
    function int pick(bit candidate []);
      int  chosen;
      bit  any_candidate;
      bit  any_count;
      any_candidate = 0;
      any_count     = 0;
      for (int index = 0; index < size; index++) begin
        any_candidate = any_candidate | candidate[index];
        any_count     = any_count | (candidate[index] && count[index] > 0);
      end
      if (!any_candidate)
        return -1;

      // Round start
      if (!any_count)
        for (int index = 0; index < size; index++)
          count[index] = weight[index] + 1;

      chosen = -1;
      for (int step = 0; step < size && chosen < 0; step++) begin
        int index;
        index = (pointer + step) % size;
        if (candidate[index] && count[index] > 0)
          chosen = index;
      end
      count[chosen]--;
      pointer = (chosen + 1) % size;
      return chosen;
    endfunction
  endclass

  // ==========================================================================
  // Service shares
  // ==========================================================================

  // Picks each candidate gets from the counters in a number of picks with
  // every candidate always available
  function automatic void expected_picks(int weight [], longint total, output longint expected []);
    pick_counters counters;
    bit           candidate [];
    int           chosen;
    counters  = new(weight.size());
    candidate = new[weight.size()];
    expected  = new[weight.size()];
    foreach (weight[index]) begin
      counters.weight[index] = weight[index];
      candidate[index]       = 1;
      expected[index]        = 0;
    end
    for (longint pick = 0; pick < total; pick++) begin
      chosen = counters.pick(candidate);
      expected[chosen]++;
    end
  endfunction

  // Grants each subscriber of one class gets from deficit round robin in a
  // number of grants with every subscriber always available
  function automatic void expected_grants(int weight [], int length [], longint total, output longint expected []);
    drr_model model;
    bit       available [INDEXES];
    int       lengths   [INDEXES];
    int       chosen;
    model    = new();
    expected = new[weight.size()];
    for (int index = 0; index < INDEXES; index++) begin
      available[index] = index < weight.size();
      lengths[index]   = (index < weight.size()) ? length[index] : 0;
      if (index < weight.size())
        model.weight[index] = weight[index];
    end
    foreach (weight[index])
      expected[index] = 0;
    for (longint grant = 0; grant < total; grant++) begin
      chosen = model.serve(available, lengths);
      expected[chosen]++;
    end
  endfunction

  // Services measured against the model's, each within its tolerance
  function automatic string share_error(string name, longint served [], longint expected [], int tolerance []);
    string text;
    bit    wrong;
    wrong = 0;
    text  = $sformatf("%s served", name);
    foreach (served[index]) begin
      text = {text, $sformatf(" %0d (expected %0d)", served[index], expected[index])};
      if (served[index] > expected[index] + tolerance[index] || served[index] < expected[index] - tolerance[index])
        wrong = 1;
    end
    return wrong ? text : "";
  endfunction

  // ==========================================================================
  // Tick estimate
  // ==========================================================================

  // The bench knows the tick counter's origin only to a few cycles. A tick is
  // floor((cycle - origin) / 8) for some origin in [origin_low, origin_high].
  class tick_estimate;
    longint origin_low;
    longint origin_high;

    function new();
      origin_low  = 0;
      origin_high = 0;
    endfunction

    function void start(longint low, longint high);
      origin_low  = low;
      origin_high = high;
    endfunction

    function longint low(longint cycle);
      longint offset;
      offset = cycle - origin_high;
      return (offset < 0) ? -1 : offset / CYCLES_PER_TICK;
    endfunction

    function longint high(longint cycle);
      longint offset;
      offset = cycle - origin_low;
      return (offset < 0) ? -1 : offset / CYCLES_PER_TICK;
    endfunction

    // Tick value of a 16-bit field written at or before the given cycle
    function longint unwrap(int field, longint cycle);
      longint top;
      longint value;
      top   = high(cycle);
      value = (top & ~longint'('hffff)) | longint'(field & 'hffff);
      if (value > top)
        value = value - 65536;
      return value;
    endfunction

    // A tick value read at some cycle in [first, last]: narrows the origin,
    // and returns 0 when no origin is left
    function bit observe(int field, longint first, longint last);
      longint value;
      longint low_bound;
      longint high_bound;
      value = unwrap(field, last);
      low_bound  = first - CYCLES_PER_TICK * value - (CYCLES_PER_TICK - 1);
      high_bound = last - CYCLES_PER_TICK * value;
      if (low_bound > origin_high || high_bound < origin_low)
        return 0;
      if (low_bound > origin_low)
        origin_low = low_bound;
      if (high_bound < origin_high)
        origin_high = high_bound;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Bucket tracking
  // ==========================================================================

  // One committed or peak bucket. The level is known as a range: a lower
  // anchor and an upper anchor (level and tick), followed by the debits with
  // the ticks between which each sampled the time. A level read back with its
  // timestamp is checked against the range and becomes the new anchor.
  class bucket_model;
    int     rate;
    int     burst;
    bit     known;
    bit     pristine;
    bit     settled;
    longint config_tick;
    longint low_level;
    longint low_tick;
    longint high_level;
    longint high_tick;
    int     debit_length [$];
    longint debit_early  [$];
    longint debit_late   [$];
    longint upper_level;
    longint upper_tick;

    function new();
      restart();
    endfunction

    // State after the initialization walk: level 0 with timestamp 0
    function void restart();
      rate        = 0;
      burst       = 0;
      known       = 1;
      pristine    = 1;
      settled     = 1;
      config_tick = 0;
      low_level   = 0;
      low_tick    = 0;
      high_level  = 0;
      high_tick   = 0;
      upper_level = 0;
      upper_tick  = 0;
      debit_length.delete();
      debit_early.delete();
      debit_late.delete();
    endfunction

    // A write of the rates or bursts, acknowledged at a tick. A bucket whose
    // level stayed 0 starts to fill at some refresh between its last one and
    // the acknowledge, so its range stays known. Any other change makes the
    // level unknown until it is read back, and leaves the stored level and
    // eligibility bits of the old settings in place until the next operation.
    function void configure(int rate, int burst, longint tick);
      if (rate == this.rate && burst == this.burst)
        return;
      if (known && pristine && debit_length.size() == 0 && (this.rate == 0 || this.burst == 0)) begin
        low_level = 0;
        low_tick  = tick;
      end else begin
        known       = 0;
        pristine    = 0;
        settled     = 0;
        config_tick = tick;
        debit_length.delete();
        debit_early.delete();
        debit_late.delete();
      end
      this.rate  = rate;
      this.burst = burst;
    endfunction

    function void anchor(int level, longint tick);
      known       = 1;
      if (tick > config_tick)
        settled = 1;
      pristine    = (level == 0) && (rate == 0 || burst == 0);
      low_level   = level;
      low_tick    = tick;
      high_level  = level;
      high_tick   = tick;
      upper_level = level;
      upper_tick  = tick;
      debit_length.delete();
      debit_early.delete();
      debit_late.delete();
    endfunction

    function void debit(int length, longint early, longint late);
      pristine = 0;
      if (!known)
        return;
      if (early < upper_tick)
        early = upper_tick;
      if (late < early)
        late = early;
      debit_length.push_back(length);
      debit_early.push_back(early);
      debit_late.push_back(late);
      upper_level = saturated_debit(capped(upper_level + refill_upper(rate, early - upper_tick), burst), length);
      upper_tick  = early;
    endfunction

    // Highest level the bucket can hold at a tick, as its last operation saw it
    function longint upper(longint tick);
      if (!known || !settled)
        return longint'(1) << 40;
      return capped(upper_level + refill_upper(rate, tick - upper_tick), burst);
    endfunction

    // Range of levels at a timestamp; returns 0 when a debit must have come
    // after that timestamp
    function bit predict(longint tick, output longint low, output longint high);
      longint current_low_tick;
      longint current_high_tick;
      bit     consistent;
      consistent        = 1;
      low               = low_level;
      high              = high_level;
      current_low_tick  = low_tick;
      current_high_tick = high_tick;
      for (int index = 0; index < debit_length.size(); index++) begin
        longint early;
        longint late;
        early = debit_early[index];
        late  = debit_late[index];
        if (early > tick)
          consistent = 0;
        if (late > tick)
          late = tick;
        if (late < current_low_tick)
          late = current_low_tick;
        if (early < current_high_tick)
          early = current_high_tick;
        high = saturated_debit(capped(high + refill_upper(rate, early - current_high_tick), burst),
                               debit_length[index]);
        current_high_tick = early;
        low = saturated_debit(capped(low + refill_lower(rate, late - current_low_tick), burst),
                              debit_length[index]);
        current_low_tick = late;
      end
      // With no write-back since the anchor the stored level is uncut
      if (debit_length.size() == 0 && tick == low_tick && tick == high_tick)
        return consistent;
      high = capped(high + refill_upper(rate, tick - current_high_tick), burst);
      low  = capped(low + refill_lower(rate, tick - current_low_tick), burst);
      return consistent;
    endfunction

    // Compares a level read with its timestamp, then anchors there
    function string check(string name, int level, longint tick);
      longint low;
      longint high;
      string  text;
      text = "";
      if (known) begin
        if (!predict(tick, low, high))
          text = $sformatf("%s timestamp %0d is older than a debit it must include", name, tick);
        else if (level < low || level > high)
          text = $sformatf("%s level %0d at tick %0d, expected %0d to %0d (%0d debits since the last read)",
                           name, level, tick, low, high, debit_length.size());
      end
      anchor(level, tick);
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Conformance windows
  // ==========================================================================

  // Bytes passed by one bucket, checked over every window between two grants
  // (and between a start or end time and a grant). Upper bound: burst plus
  // rate times time plus the packet that may take the level below zero.
  // Lower bound, for a bucket that the offered load keeps saturated: rate
  // times time less the burst and the deepest the level can fall below zero.
  class window_check;
    string  name;
    int     rate;
    int     burst;
    longint overshoot;
    longint undershoot;
    longint total;
    longint grants;
    bit     upper_any;
    longint upper_reference;
    bit     lower_on;
    longint lower_reference;
    longint lower_start_bytes;
    longint lower_start_tick;

    function new(string name, int rate, int burst, longint overshoot, longint undershoot);
      this.name       = name;
      this.rate       = rate;
      this.burst      = burst;
      this.overshoot  = overshoot;
      this.undershoot = undershoot;
      total          = 0;
      grants         = 0;
      upper_any      = 0;
      lower_on       = 0;
    endfunction

    // Rate kept after truncation, and the byte each grant may lose
    function int rate_lower();
      if (rate % 256 == 0)
        return rate;
      return rate - (rate + 63) / 64;
    endfunction

    function longint grant_loss();
      return (rate % 256 == 0) ? 0 : 256 * grants;
    endfunction

    function string add(int bytes, longint early, longint late);
      longint excess;
      longint shortfall;
      string  text;
      text = "";

      // Window opening at this grant
      if (!upper_any || 256 * total - longint'(rate) * early < upper_reference)
        upper_reference = 256 * total - longint'(rate) * early;
      upper_any = 1;

      total  = total + bytes;
      grants = grants + 1;
      excess = 256 * total - longint'(rate) * late - upper_reference - 256 * (bucket_cap(burst) + overshoot);
      if (excess > 0)
        text = $sformatf("%s passed %0d bytes above its bound (rate %0d, burst %0d)",
                         name, (excess + 255) / 256, rate, burst);

      if (lower_on) begin
        shortfall = lower_reference - 256 * (bucket_cap(burst) + undershoot)
                    - (256 * total + grant_loss() - longint'(rate_lower()) * early);
        if (shortfall > 0 && text == "")
          text = $sformatf("%s passed %0d bytes below its saturated bound (rate %0d, burst %0d)",
                           name, (shortfall + 255) / 256, rate, burst);
        if (256 * total + grant_loss() - longint'(rate_lower()) * late > lower_reference)
          lower_reference = 256 * total + grant_loss() - longint'(rate_lower()) * late;
      end
      return text;
    endfunction

    function void start_lower(longint tick);
      lower_on          = 1;
      lower_reference   = 256 * total + grant_loss() - longint'(rate_lower()) * tick;
      lower_start_bytes = total;
      lower_start_tick  = tick;
    endfunction

    // Window closing at a time with no grant; ends the lower-bound check
    function string stop_lower(longint tick);
      longint shortfall;
      string  text;
      text = "";
      if (lower_on) begin
        shortfall = lower_reference - 256 * (bucket_cap(burst) + undershoot)
                    - (256 * total + grant_loss() - longint'(rate_lower()) * tick);
        if (shortfall > 0)
          text = $sformatf("%s passed %0d bytes below its saturated bound by tick %0d (rate %0d, burst %0d)",
                           name, (shortfall + 255) / 256, tick, rate, burst);
      end
      lower_on = 0;
      return text;
    endfunction

    // Long-run rate over the saturated window, in units of the rate field
    function real measured_rate(longint tick);
      if (tick <= lower_start_tick)
        return 0.0;
      return 256.0 * real'(total - lower_start_bytes) / real'(tick - lower_start_tick);
    endfunction
  endclass

  // ==========================================================================
  // Outstanding grants and answers
  // ==========================================================================

  // State of every subscriber as the block must see it from the events
  // accepted and the grants taken
  class grant_book;
    bit     backlog     [SUBSCRIBERS];
    int     head_length [SUBSCRIBERS];
    bit     outstanding [SUBSCRIBERS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
        backlog[subscriber]     = 0;
        head_length[subscriber] = 0;
        outstanding[subscriber] = 0;
      end
    endfunction

    // A grant newly shown: "" when the block may show it
    function string shown(int subscriber);
      if (outstanding[subscriber])
        return $sformatf("grant for subscriber %0d whose previous grant is still unanswered", subscriber);
      if (!backlog[subscriber])
        return $sformatf("grant for subscriber %0d whose backlog bit is clear", subscriber);
      return "";
    endfunction

    function void take(int subscriber);
      outstanding[subscriber] = 1;
    endfunction

    // An event accepted; returns 1 when it is an answer
    function bit accept(int subscriber, bit backlog_bit, int length);
      bit is_answer;
      is_answer = outstanding[subscriber];
      outstanding[subscriber] = 0;
      backlog[subscriber] = backlog_bit;
      if (backlog_bit)
        head_length[subscriber] = length;
      return is_answer;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Bench-owned generator, so that both simulators draw the same stimulus
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
