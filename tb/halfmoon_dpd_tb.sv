// Self-checking testbench of halfmoon_dpd
`timescale 1ns/1ps

package halfmoon_dpd_tb_model;

  // Must equal the SLOTS of halfmoon_dpd, which the bench reads back from INFO. The default build
  // leaves the design at its default of 8, and HALFMOON_DPD_SLOTS builds both at another value.
`ifdef HALFMOON_DPD_SLOTS
  localparam int SLOTS = `HALFMOON_DPD_SLOTS;
`else
  localparam int SLOTS = 8;
`endif

  localparam int LATENCY = 39;
  localparam int FRAME = 6;
  localparam int SETS = 16;
  localparam int ROWS = 8;
  localparam int HISTORY = 32;

  localparam int KIND_ILLEGAL = -1;
  localparam int KIND_INPUT = 0;
  localparam int KIND_UNUSED = 1;
  localparam int KIND_DELAY = 2;
  localparam int KIND_PRODUCT = 3;

  // One set as stored: 8 rows of 4 words, word w at bits [w*32 +: 32].
  // Entry number r (from 1) is in words 2r-2 and 2r-1.
  typedef logic [1023:0] table_t;

  // Arithmetic

  function automatic longint round_sat(longint value, int shift, int width);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = longint'(1) <<< (shift - 1);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    if (quotient > high)
      return high;
    if (quotient < low)
      return low;
    return quotient;
  endfunction

  // a * b, reduced to Q1.17
  function automatic void basis_multiply(int a_re, int a_im, int b_re, int b_im, output int p_re, output int p_im);
    p_re = int'(round_sat(longint'(a_re) * b_re - longint'(a_im) * b_im, 17, 18));
    p_im = int'(round_sat(longint'(a_re) * b_im + longint'(a_im) * b_re, 17, 18));
  endfunction

  // a * conj(b), formed directly because -b.im does not fit for -1.0
  function automatic void basis_multiply_conjugate(int a_re, int a_im, int b_re, int b_im, output int p_re, output int p_im);
    p_re = int'(round_sat(longint'(a_re) * b_re + longint'(a_im) * b_im, 17, 18));
    p_im = int'(round_sat(longint'(a_im) * b_re - longint'(a_re) * b_im, 17, 18));
  endfunction

  // Table fields

  function automatic logic [31:0] table_word(table_t t, int index);
    return t[index * 32 +: 32];
  endfunction

  function automatic int coef_re(table_t t, int number);
    logic [31:0] word = table_word(t, 2 * number - 2);
    return int'($signed(word[17:0]));
  endfunction

  function automatic int coef_im(table_t t, int number);
    logic [31:0] word = table_word(t, 2 * number - 1);
    return int'($signed(word[17:0]));
  endfunction

  function automatic int field1(table_t t, int number);
    logic [31:0] word = table_word(t, 2 * number - 2);
    return int'(word[22:18]);
  endfunction

  function automatic int field2(table_t t, int number);
    logic [31:0] word = table_word(t, 2 * number - 2);
    return int'(word[27:23]);
  endfunction

  function automatic int field3(table_t t, int number);
    logic [31:0] word = table_word(t, 2 * number - 1);
    return int'(word[22:18]);
  endfunction

  function automatic int entry_kind(table_t t, int number);
    int f1 = field1(t, number);
    int f2 = field2(t, number);
    int f3 = field3(t, number);
    if (number == 1)
      return KIND_INPUT;
    if (f1 == 0 && f2 == 0 && f3 == 0)
      return KIND_UNUSED;
    if (f3 == 0 && f1 >= 1 && f1 < number && f2 >= 1)
      return KIND_DELAY;
    if (f1 >= 1 && f1 < number && f2 >= 1 && f2 < number && f3 >= 1 && f3 < number)
      return KIND_PRODUCT;
    return KIND_ILLEGAL;
  endfunction

  function automatic bit table_legal(table_t t);
    int products = 0;
    int delays = 0;
    for (int number = 1; number <= SLOTS; number++) begin
      case (entry_kind(t, number))
        KIND_ILLEGAL: return 0;
        KIND_DELAY: delays++;
        KIND_PRODUCT: products++;
        default: ;
      endcase
    end
    return products <= 4 && delays <= 12;
  endfunction

  // entry 1 carries only its coefficient, so its fields never count
  function automatic bit same_index(table_t a, table_t b);
    for (int number = 2; number <= SLOTS; number++)
      if (field1(a, number) != field1(b, number) || field2(a, number) != field2(b, number) || field3(a, number) != field3(b, number))
        return 0;
    return 1;
  endfunction

  // highest entry number that holds anything
  function automatic int table_needs(table_t t);
    int needs = 1;
    for (int number = 1; number <= 2 * ROWS; number++)
      if (table_word(t, 2 * number - 2) != 0 || table_word(t, 2 * number - 1) != 0)
        needs = number;
    return needs;
  endfunction

  function automatic int coef_value(real value);
    return $rtoi(value * 16384.0 + (value >= 0.0 ? 0.5 : -0.5));
  endfunction

  function automatic table_t with_entry(table_t t, int number, real c_re, real c_im, int f1, int f2, int f3);
    int real_part = coef_value(c_re);
    int imag_part = coef_value(c_im);
    logic [17:0] re18 = real_part[17:0];
    logic [17:0] im18 = imag_part[17:0];
    logic [4:0] f1_5 = f1[4:0];
    logic [4:0] f2_5 = f2[4:0];
    logic [4:0] f3_5 = f3[4:0];
    t[(2 * number - 2) * 32 +: 32] = {4'd0, f2_5, f1_5, re18};
    t[(2 * number - 1) * 32 +: 32] = {4'd0, 5'd0, f3_5, im18};
    return t;
  endfunction

  function automatic table_t with_coef_word(table_t t, int number, int c_re, int c_im);
    logic [17:0] re18 = c_re[17:0];
    logic [17:0] im18 = c_im[17:0];
    t[(2 * number - 2) * 32 +: 18] = re18;
    t[(2 * number - 1) * 32 +: 18] = im18;
    return t;
  endfunction

  // One candidate state of the block: the table in use, the history index and the history.
  class dpd_branch;
    int applied;
    int index;
    table_t current;
    int switched_at[int];
    longint switched_cycle[int];
    int c_re[16];
    int c_im[16];
    int kind[16];
    int f1[16];
    int f2[16];
    int f3[16];
    int history_re[HISTORY][16];
    int history_im[HISTORY][16];

    function new(int first_activation);
      applied = first_activation;
      index = 0;
      current = '0;
      decode();
      for (int slot = 0; slot < HISTORY; slot++)
        for (int e = 0; e < 16; e++) begin
          history_re[slot][e] = 0;
          history_im[slot][e] = 0;
        end
    endfunction

    function void decode();
      for (int e = 0; e < 16; e++) begin
        c_re[e] = 0;
        c_im[e] = 0;
        kind[e] = KIND_UNUSED;
        f1[e] = 0;
        f2[e] = 0;
        f3[e] = 0;
      end
      for (int e = 0; e < SLOTS; e++) begin
        c_re[e] = coef_re(current, e + 1);
        c_im[e] = coef_im(current, e + 1);
        kind[e] = entry_kind(current, e + 1);
        f1[e] = field1(current, e + 1);
        f2[e] = field2(current, e + 1);
        f3[e] = field3(current, e + 1);
      end
    endfunction

    function dpd_branch clone();
      dpd_branch copy = new(applied);
      copy.index = index;
      copy.current = current;
      copy.switched_at = switched_at;
      copy.switched_cycle = switched_cycle;
      copy.c_re = c_re;
      copy.c_im = c_im;
      copy.kind = kind;
      copy.f1 = f1;
      copy.f2 = f2;
      copy.f3 = f3;
      copy.history_re = history_re;
      copy.history_im = history_im;
      return copy;
    endfunction

    function void apply(table_t next, int sample_number, longint accepted_at);
      if (!same_index(next, current))
        index = -4;
      current = next;
      decode();
      switched_at[applied] = sample_number;
      switched_cycle[applied] = accepted_at;
      applied++;
    endfunction

    function bit same_state(dpd_branch other);
      if (applied != other.applied || index != other.index || current != other.current)
        return 0;
      for (int slot = 0; slot < HISTORY; slot++)
        for (int e = 0; e < SLOTS; e++)
          if (history_re[slot][e] != other.history_re[slot][e] || history_im[slot][e] != other.history_im[slot][e])
            return 0;
      return 1;
    endfunction

    function string describe();
      string text = $sformatf("%0d activations applied, history index %0d", applied, index);
      if (applied > 0 && switched_at.exists(applied - 1))
        text = {text, $sformatf(", last switch at sample %0d", switched_at[applied - 1])};
      return text;
    endfunction

    // Bases of one sample, then the output; the history advances by one sample.
    function logic [31:0] step(logic [31:0] sample);
      int b_re[16];
      int b_im[16];
      longint acc_re = 0;
      longint acc_im = 0;
      int p_re;
      int p_im;
      int slot;
      logic [15:0] y_re;
      logic [15:0] y_im;

      for (int e = 0; e < 16; e++) begin
        b_re[e] = 0;
        b_im[e] = 0;
      end
      b_re[0] = 4 * int'($signed(sample[15:0]));
      b_im[0] = 4 * int'($signed(sample[31:16]));

      for (int e = 1; e < SLOTS; e++) begin
        if (kind[e] == KIND_DELAY) begin
          if (index - f2[e] >= 0) begin
            slot = (index - f2[e]) % HISTORY;
            b_re[e] = history_re[slot][f1[e] - 1];
            b_im[e] = history_im[slot][f1[e] - 1];
          end
        end else if (kind[e] == KIND_PRODUCT) begin
          basis_multiply(b_re[f1[e] - 1], b_im[f1[e] - 1], b_re[f2[e] - 1], b_im[f2[e] - 1], p_re, p_im);
          basis_multiply_conjugate(p_re, p_im, b_re[f3[e] - 1], b_im[f3[e] - 1], b_re[e], b_im[e]);
        end
      end

      if (index >= 0) begin
        slot = index % HISTORY;
        for (int e = 0; e < 16; e++) begin
          history_re[slot][e] = b_re[e];
          history_im[slot][e] = b_im[e];
        end
      end
      index++;

      for (int e = 0; e < SLOTS; e++) begin
        acc_re += longint'(c_re[e]) * b_re[e] - longint'(c_im[e]) * b_im[e];
        acc_im += longint'(c_re[e]) * b_im[e] + longint'(c_im[e]) * b_re[e];
      end
      y_re = 16'(round_sat(acc_re, 16, 16));
      y_im = 16'(round_sat(acc_im, 16, 16));
      return {y_im, y_re};
    endfunction
  endclass

  typedef struct packed {
    logic [63:0] at;
    logic [31:0] data;
    logic [31:0] number;
    logic has_expect;
    logic [31:0] expect_word;
    logic [63:0] valid_from;
    logic [31:0] valid_latency;
  } sample_t;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;
  localparam int MAX_TRANSFERS = 8192;
  localparam int MAX_ACTIVATIONS = 256;
  localparam int MAX_BRANCHES = 64;
  localparam int MAX_ERRORS = 10;

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] ACTIVATE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  localparam int POSTED = 0;
  localparam int ACCEPTED = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // State and checks of the bench, static and untimed. They live in a class
  // because the simulator copies a module's functions into every caller.
  class bench;

    // Errors and random numbers

    static longint cycle = 0;
    static int errors = 0;
    static logic [63:0] random_state = 64'h9e3779b97f4a7c15;

    static function void finish_now();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("stopping after %0d errors", errors);
        finish_now();
      end
    endfunction

    static function void note(string message);
      $display("note cycle %0d: %s", cycle, message);
    endfunction

    static function void seed_random(int seed);
      random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
      for (int k = 0; k < 4; k++)
        void'(random32());
    endfunction

    static function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function real random_real(real low, real high);
      return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
    endfunction

    // Sample source

    static logic [31:0] special_samples[8] = '{32'h8000_0000, 32'h8000_8000, 32'h7fff_7fff, 32'h0000_8000,
                                               32'h7fff_8000, 32'h8000_7fff, 32'h0000_0000, 32'h4000_4000};
    static bit source_on = 0;
    static int source_rate = 100;
    static int special_every = 17;
    static bit source_from_queue = 0;
    static logic [31:0] source_queue[$];
    static logic [31:0] expect_queue[$];
    static int source_count = 0;

    // with a period, TVALID rises only at edges source_phase modulo source_period, as from CFR
    static int source_period = 0;
    static int source_phase = 0;
    static longint source_from = 0;
    static int from_valid_checked = 0;

    // clocks that each sample presented after the last rst_n waits for its frame
    static int source_wait = 0;
    static int held_through_reset = 0;
    static int discarded_at_reset = 0;

    // frame starts at L + 1 with TVALID high, where s_axis_tready must be low
    static int frame_start_at_reset = 0;

    static function bit source_wants();
      if (source_period > 0 && ((cycle + 1) % source_period != source_phase || cycle + 1 < source_from))
        return 0;
      return source_on && random_range(0, 99) < source_rate && (!source_from_queue || source_queue.size() > 0);
    endfunction

    static function logic [31:0] next_sample();
      int scale;
      logic [15:0] re;
      logic [15:0] im;
      if (source_from_queue)
        return source_queue.pop_front();
      source_count++;
      if (special_every > 0 && source_count % special_every == 0)
        return special_samples[random_range(0, 7)];
      scale = random_range(0, 3);
      re = 16'(random32());
      im = 16'(random32());
      if (scale == 1) begin
        re = 16'($signed(re) >>> 2);
        im = 16'($signed(im) >>> 2);
      end else if (scale == 2) begin
        re = 16'($signed(re) >>> 5);
        im = 16'($signed(im) >>> 5);
      end
      return {im, re};
    endfunction

    // Accepted samples and their outputs

    static sample_t pending[$];
    static int sample_number = 0;
    static int accepted = 0;
    static int outputs_checked = 0;
    static int dropped = 0;
    static int lost_at_reset = 0;
    static int file_checked = 0;

    // valid_from is the edge from which the sample's latency counts, or -1 when not measured
    static function void accept(longint at, logic [31:0] data, longint valid_from, int valid_latency);
      sample_t sample;
      sample.at = at;
      sample.data = data;
      sample.valid_from = valid_from;
      sample.valid_latency = valid_latency;
      sample.number = sample_number++;
      sample.has_expect = 0;
      sample.expect_word = 0;
      if (source_from_queue && expect_queue.size() > 0) begin
        sample.has_expect = 1;
        sample.expect_word = expect_queue.pop_front();
      end
      pending.push_back(sample);
      accepted++;
    endfunction

    // samples whose outputs would come at or after this edge are lost to a reset
    static function void drop_from(longint edge_cycle);
      for (int k = pending.size() - 1; k >= 0; k--)
        if (longint'(pending[k].at) + LATENCY >= edge_cycle) begin
          pending.delete(k);
          dropped++;
        end
    endfunction

    static function bit output_due();
      return pending.size() > 0 && longint'(pending[0].at) + LATENCY == cycle;
    endfunction

    // Candidate states and activations

    static dpd_branch branches[$];
    static int max_branches = 1;
    static table_t act_table[MAX_ACTIVATIONS];
    static longint act_handshake[MAX_ACTIVATIONS];
    static longint act_response[MAX_ACTIVATIONS];
    static bit act_void[MAX_ACTIVATIONS];
    static int act_count = 0;

    static function void start_branches();
      dpd_branch first = new(0);
      branches.delete();
      branches.push_back(first);
    endfunction

    // Every branch that has not yet taken activation i may take it at this
    // sample if the AW and W handshake was at or before the sample's edge, and
    // must take it if the sample came after BVALID rose (two clocks before the
    // aclk edge at which it was seen).
    static function void expand_branches(sample_t sample);
      dpd_branch work[$] = branches;
      dpd_branch result[$];
      dpd_branch branch;
      dpd_branch copy;
      int i;
      bit duplicate;
      while (work.size() > 0) begin
        branch = work.pop_front();
        i = branch.applied;
        if (i < act_count && !act_void[i] && act_handshake[i] >= 0 && longint'(sample.at) >= act_handshake[i]) begin
          if (act_response[i] >= 0 && longint'(sample.at) > act_response[i] - 2) begin
            branch.apply(act_table[i], sample.number, sample.at);
            work.push_back(branch);
          end else begin
            copy = branch.clone();
            copy.apply(act_table[i], sample.number, sample.at);
            work.push_back(copy);
            result.push_back(branch);
          end
        end else begin
          result.push_back(branch);
        end
      end
      branches.delete();
      foreach (result[k]) begin
        duplicate = 0;
        foreach (branches[j])
          if (branches[j].same_state(result[k]))
            duplicate = 1;
        if (!duplicate)
          branches.push_back(result[k]);
      end
      if (branches.size() > max_branches)
        max_branches = branches.size();
      if (branches.size() > MAX_BRANCHES) begin
        fail($sformatf("%0d switch candidates open at once", branches.size()));
        while (branches.size() > MAX_BRANCHES)
          void'(branches.pop_back());
      end
    endfunction

    static function void check_output(bit seen, logic [31:0] got);
      sample_t sample = pending.pop_front();
      dpd_branch survivors[$];
      logic [31:0] predicted[$];
      logic [31:0] y;
      string text;
      expand_branches(sample);
      foreach (branches[k]) begin
        y = branches[k].step(sample.data);
        predicted.push_back(y);
        if (!seen || y == got)
          survivors.push_back(branches[k]);
      end
      if (!seen)
        return;
      outputs_checked++;
      if (longint'(sample.valid_from) >= 0) begin
        from_valid_checked++;
        if (cycle - longint'(sample.valid_from) != longint'(sample.valid_latency))
          fail($sformatf("output of sample %0d came %0d clocks after TVALID first rose at cycle %0d, expected %0d",
                         sample.number, cycle - longint'(sample.valid_from), sample.valid_from, sample.valid_latency));
      end
      if (survivors.size() == 0) begin
        text = $sformatf("output of sample %0d (accepted at cycle %0d, input %08h): got %08h, expected",
                         sample.number, sample.at, sample.data, got);
        foreach (branches[k])
          text = {text, $sformatf(" %08h (%s)", predicted[k], branches[k].describe())};
        if (sample.has_expect && got == sample.expect_word)
          text = {text, "; the output equals the Python model's vector, so the bench's own model is wrong"};
        fail(text);
      end else begin
        branches = survivors;
      end
      if (sample.has_expect) begin
        file_checked++;
        if (got != sample.expect_word)
          fail($sformatf("output of sample %0d: got %08h, the Python model's vector says %08h", sample.number, got, sample.expect_word));
      end
    endfunction

    // After a core reset only the zero table remains; activations accepted before it are void.
    static function void collapse_branches(longint low_edge);
      int first = act_count;
      dpd_branch fresh;
      for (int i = 0; i < act_count; i++)
        if (act_handshake[i] >= 0 && act_handshake[i] <= low_edge + 1)
          act_void[i] = 1;
      for (int i = act_count - 1; i >= 0; i--)
        if (!act_void[i])
          first = i;
      fresh = new(first);
      branches.delete();
      branches.push_back(fresh);
    endfunction

    static function void check_activations_taken();
      for (int i = 0; i < act_count; i++)
        if (!act_void[i])
          foreach (branches[k])
            if (branches[k].applied <= i)
              fail($sformatf("activation %0d (accepted at cycle %0d) never took effect", i, act_handshake[i]));
    endfunction

    static function void summary(int capture_checked);
      $display("summary: %0d samples accepted, %0d outputs checked, %0d in flight and %0d arriving at core resets, %0d checked against vector files",
               accepted, outputs_checked, dropped, lost_at_reset, file_checked);
      $display("summary: %0d activations, at most %0d switch candidates, %0d capture cycles checked",
               act_count, max_branches, capture_checked);
      if (branches.size() == 1)
        for (int i = 0; i < act_count; i++)
          if (!act_void[i] && branches[0].switched_at.exists(i))
            $display("activation %0d: AW/W at cycle %0d, BVALID seen at cycle %0d, first sample on the new table %0d accepted at cycle %0d",
                     i, act_handshake[i], act_response[i], branches[0].switched_at[i], branches[0].switched_cycle[i]);
      if (accepted - dropped != outputs_checked)
        fail($sformatf("%0d samples accepted and kept, %0d outputs", accepted - dropped, outputs_checked));
    endfunction

    // AXI4-Lite transfer records

    static logic [11:0] wr_addr[MAX_TRANSFERS];
    static logic [31:0] wr_data[MAX_TRANSFERS];
    static int wr_expect[MAX_TRANSFERS];
    static int wr_state[MAX_TRANSFERS];
    static int wr_resp[MAX_TRANSFERS];
    static int wr_activation[MAX_TRANSFERS];
    static longint wr_accepted_at[MAX_TRANSFERS];
    static longint wr_seen_at[MAX_TRANSFERS];
    static logic [3:0] wr_strobe[MAX_TRANSFERS];
    static int wr_posted = 0;

    static logic [11:0] rd_addr[MAX_TRANSFERS];
    static int rd_expect[MAX_TRANSFERS];
    static bit rd_check_data[MAX_TRANSFERS];
    static logic [31:0] rd_expect_data[MAX_TRANSFERS];
    static int rd_state[MAX_TRANSFERS];
    static int rd_resp[MAX_TRANSFERS];
    static logic [31:0] rd_data[MAX_TRANSFERS];
    static longint rd_accepted_at[MAX_TRANSFERS];
    static longint rd_seen_at[MAX_TRANSFERS];
    static int rd_posted = 0;

    static function int post_write(logic [11:0] address, logic [31:0] data, int expect_resp);
      int id = wr_posted;
      if (id >= MAX_TRANSFERS) begin
        fail("out of write records");
        finish_now();
      end
      wr_addr[id] = address;
      wr_data[id] = data;
      wr_expect[id] = expect_resp;
      wr_state[id] = POSTED;
      wr_resp[id] = -1;
      wr_activation[id] = -1;
      wr_accepted_at[id] = -1;
      wr_seen_at[id] = -1;
      wr_strobe[id] = 4'hf;
      wr_posted++;
      return id;
    endfunction

    static function int post_read(logic [11:0] address, int expect_resp, bit check_data, logic [31:0] expect_data);
      int id = rd_posted;
      if (id >= MAX_TRANSFERS) begin
        fail("out of read records");
        finish_now();
      end
      rd_addr[id] = address;
      rd_expect[id] = expect_resp;
      rd_check_data[id] = check_data;
      rd_expect_data[id] = expect_data;
      rd_state[id] = POSTED;
      rd_resp[id] = -1;
      rd_data[id] = 0;
      rd_accepted_at[id] = -1;
      rd_seen_at[id] = -1;
      rd_posted++;
      return id;
    endfunction

    static function void show_write(int id);
      $display("write %03h <- %08h: accepted at cycle %0d, response %0d seen at cycle %0d",
               wr_addr[id], wr_data[id], wr_accepted_at[id], wr_resp[id], wr_seen_at[id]);
    endfunction

    static function bit write_open(int id);
      return id >= 0 && (wr_state[id] == POSTED || wr_state[id] == ACCEPTED);
    endfunction

    static function bit read_open(int id);
      return id >= 0 && (rd_state[id] == POSTED || rd_state[id] == ACCEPTED);
    endfunction

    static function void write_accepted(int id);
      wr_state[id] = ACCEPTED;
      wr_accepted_at[id] = cycle;
      if (wr_activation[id] >= 0)
        act_handshake[wr_activation[id]] = cycle;
    endfunction

    static function void write_response_seen(int id);
      if (wr_seen_at[id] < 0) begin
        wr_seen_at[id] = cycle;
        if (wr_activation[id] >= 0)
          act_response[wr_activation[id]] = cycle;
      end
    endfunction

    static function void write_done(int id, logic [1:0] resp);
      wr_resp[id] = resp;
      wr_state[id] = DONE;
      if (wr_expect[id] != ANY && wr_expect[id] != int'(resp))
        fail($sformatf("write %03h <- %08h: BRESP %0d, expected %0d", wr_addr[id], wr_data[id], resp, wr_expect[id]));
    endfunction

    static function void read_done(int id, logic [1:0] resp, logic [31:0] data);
      rd_resp[id] = resp;
      rd_data[id] = data;
      rd_state[id] = DONE;
      if (resp == 2'(SLVERR) && data != 0)
        fail($sformatf("read %03h: SLVERR with data %08h, expected zero", rd_addr[id], data));
      if (rd_expect[id] != ANY && rd_expect[id] != int'(resp))
        fail($sformatf("read %03h: RRESP %0d, expected %0d", rd_addr[id], resp, rd_expect[id]));
      else if (rd_check_data[id] && data != rd_expect_data[id])
        fail($sformatf("read %03h: got %08h, expected %08h", rd_addr[id], data, rd_expect_data[id]));
    endfunction

    // Shadow of the registers and both banks

    static logic [31:0] shadow[2][SETS][4 * ROWS];
    static bit [4*ROWS-1:0] words_known[2][SETS];
    static int active_bank = 0;
    static int active_set = 0;
    static logic [31:0] activate_value = 0;
    static bit refused = 0;
    static bit refused_known = 0;
    static bit reset_seen = 0;
    static bit reset_seen_known = 0;

    static function void clear_shadow();
      for (int bank = 0; bank < 2; bank++)
        for (int set_number = 0; set_number < SETS; set_number++) begin
          words_known[bank][set_number] = '0;
          for (int word = 0; word < 4 * ROWS; word++)
            shadow[bank][set_number][word] = '0;
        end
    endfunction

    static function logic [11:0] store_address(int set_number, int row, int word);
      return 12'(32'h800 + set_number * 32'h80 + row * 32'h10 + word * 4);
    endfunction

    static function int store_write(int set_number, int row, int word, logic [31:0] data);
      return store_write_bytes(set_number, row, word, data, 4'hf);
    endfunction

    // a write changes only the bytes of its own word that WSTRB selects
    static function int store_write_bytes(int set_number, int row, int word, logic [31:0] data, logic [3:0] strobe);
      int id;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          shadow[1 - active_bank][set_number][4 * row + word][8 * lane +: 8] = data[8 * lane +: 8];
      if (strobe == 4'hf)
        words_known[1 - active_bank][set_number][4 * row + word] = 1;
      id = post_write(store_address(set_number, row, word), data, OKAY);
      wr_strobe[id] = strobe;
      return id;
    endfunction

    static function logic [31:0] idle_word(int set_number, int row, int word);
      return shadow[1 - active_bank][set_number][4 * row + word];
    endfunction

    // the same index fields and unused bits with a new coefficient part
    static function logic [31:0] with_new_coef(logic [31:0] word);
      int value = coef_value(random_real(-0.9, 0.9));
      return {word[31:18], value[17:0]};
    endfunction

    // the rows that a set of SLOTS entries uses, written in word order
    static function int load_set(int set_number, table_t t);
      return load_rows(set_number, t, SLOTS / 2);
    endfunction

    static function int load_rows(int set_number, table_t t, int rows);
      int id = -1;
      for (int row = 0; row < rows; row++)
        for (int word = 0; word < 4; word++)
          id = store_write(set_number, row, word, table_word(t, 4 * row + word));
      return id;
    endfunction

    static function int post_set_reads(int set_number);
      int id = -1;
      for (int row = 0; row < SLOTS / 2; row++)
        for (int word = 0; word < 4; word++)
          id = post_read(store_address(set_number, row, word), OKAY, words_known[1 - active_bank][set_number][4 * row + word],
                         shadow[1 - active_bank][set_number][4 * row + word]);
      return id;
    endfunction

    static function bit set_known(int bank, int set_number);
      for (int word = 0; word < 2 * SLOTS; word++)
        if (!words_known[bank][set_number][word])
          return 0;
      return 1;
    endfunction

    static function table_t shadow_table(int bank, int set_number);
      table_t t = '0;
      for (int row = 0; row < SLOTS / 2; row++)
        for (int word = 0; word < 4; word++)
          t[(4 * row + word) * 32 +: 32] = shadow[bank][set_number][4 * row + word];
      return t;
    endfunction

    static function bit active_set_usable(int set_number);
      return set_known(active_bank, set_number) && table_legal(shadow_table(active_bank, set_number));
    endfunction

    // The outcome is decided in issue order, which is the order in which the slave serves writes.
    static function int post_activate(int set_number, bit swap, bit expect_response);
      int bank = swap ? 1 - active_bank : active_bank;
      table_t t = shadow_table(bank, set_number);
      bit legal = table_legal(t);
      int id;
      if (!set_known(bank, set_number))
        fail($sformatf("bench error: activation of set %0d of bank %0d, which was never written", set_number, bank));
      activate_value = 32'(set_number) | (32'(swap) << 8);
      id = post_write(ACTIVATE, activate_value, legal ? OKAY : SLVERR);
      if (legal) begin
        if (act_count >= MAX_ACTIVATIONS) begin
          fail("out of activation records");
          finish_now();
        end
        act_table[act_count] = t;
        act_handshake[act_count] = -1;
        act_response[act_count] = -1;
        act_void[act_count] = 0;
        wr_activation[id] = act_count;
        act_count++;
        active_bank = bank;
        active_set = set_number;
        refused = 0;
      end else begin
        refused = 1;
      end
      refused_known = 1;
      if (!expect_response)
        wr_expect[id] = ANY;
      return id;
    endfunction

    static function int post_checked_activate(int set_number, bit swap, bit expect_legal);
      int id = post_activate(set_number, swap, 1);
      if ((wr_expect[id] == OKAY) != expect_legal)
        fail($sformatf("bench error: set %0d is %s, the test meant it %s", set_number,
                       wr_expect[id] == OKAY ? "legal" : "illegal", expect_legal ? "legal" : "illegal"));
      return id;
    endfunction

    // reads accepted after the swap's AW and W handshake wait for it; one at the same edge may go either way
    static function void check_read_behind_swap(int read_id, int swap_id, logic [31:0] old_word, logic [31:0] new_word);
      longint read_at = rd_accepted_at[read_id];
      longint swap_at = wr_accepted_at[swap_id];
      logic [31:0] got = rd_data[read_id];
      $display("read behind a swap: AR at cycle %0d, R at cycle %0d; swap AW/W at cycle %0d, B at cycle %0d; got %08h, old idle bank %08h, new idle bank %08h",
               read_at, rd_seen_at[read_id], swap_at, wr_seen_at[swap_id], got, old_word, new_word);
      if (old_word == new_word)
        fail("bench error: both banks hold the same word");
      if (read_at > swap_at && (got != new_word || rd_seen_at[read_id] < wr_seen_at[swap_id]))
        fail("a set store read accepted after a swap did not wait for it and read the new idle bank");
      if (read_at < swap_at && got != old_word)
        fail("a set store read accepted before a swap did not read the old idle bank");
      if (read_at == swap_at && got != old_word && got != new_word)
        fail("a set store read beside a swap read neither bank");
    endfunction

    static function void check_info(int id);
      logic [31:0] value = rd_data[id];
      if (value[7:0] != SLOTS) begin
        fail($sformatf("INFO gives SLOTS = %0d, the bench is built for %0d", value[7:0], SLOTS));
        finish_now();
      end
      if (value[15:8] != SETS || value[23:16] != LATENCY)
        fail($sformatf("INFO %08h: expected %0d sets and latency %0d", value, SETS, LATENCY));
    endfunction

    static function void check_status(int id);
      logic [31:0] value = rd_data[id];
      if (value[0] != active_bank[0] || value[7:4] != active_set[3:0])
        fail($sformatf("STATUS %08h: expected active bank %0d and set %0d", value, active_bank, active_set));
      if (refused_known && value[8] != refused)
        fail($sformatf("STATUS %08h: expected refused flag %0d", value, refused));
      if (reset_seen_known && value[9] != reset_seen)
        fail($sformatf("STATUS %08h: expected core reset flag %0d", value, reset_seen));
      reset_seen = 0;
      reset_seen_known = 1;
    endfunction

    static function void after_core_reset(bit activation_cut);
      active_bank = 0;
      active_set = 0;
      refused = 0;
      reset_seen = 1;
      if (activation_cut)
        refused_known = 0;
    endfunction

    // aresetn clears ACTIVATE, REFUSED and CORE_RESET, and a core reset notice still pending sets
    // CORE_RESET again
    static function void after_axi_reset(bit notice_pending, bit notice_known);
      activate_value = 0;
      refused = 0;
      reset_seen = notice_pending;
      reset_seen_known = notice_known;
    endfunction

    // the last edge at which a core reset sampled low at low_edge still lets an address in
    static function longint last_address_edge(longint low_edge);
      return low_edge + 2 + low_edge % 2;
    endfunction

    // A transfer accepted up to the last address edge is cut by the reset. Its response must be
    // SLVERR, unless it was first seen by low_edge + 3, before the reset could reach the slave.
    static function int reset_answer(string what, longint accepted_at, longint seen_at, int resp, longint low_edge);
      if (accepted_at < 0 || accepted_at > last_address_edge(low_edge)) begin
        note($sformatf("%s was accepted after the reset at cycle %0d", what, low_edge));
        return 0;
      end
      if (seen_at >= 0 && seen_at <= low_edge + 3) begin
        note($sformatf("%s was answered at cycle %0d, before the reset at %0d could reach the slave", what, seen_at, low_edge));
        return 0;
      end
      if (resp != SLVERR)
        fail($sformatf("%s accepted at cycle %0d, reset at cycle %0d: response %0d at cycle %0d, expected SLVERR",
                       what, accepted_at, low_edge, resp, seen_at));
      else
        $display("%s accepted at cycle %0d, reset at cycle %0d: SLVERR at cycle %0d", what, accepted_at, low_edge, seen_at);
      return 1;
    endfunction

    // Tables

    static function table_t entry(table_t t, int number, real c_re, real c_im, int f1, int f2, int f3);
      return with_entry(t, number, c_re, c_im, f1, f2, f3);
    endfunction

    // four dependent products and delays up to 31, also a delay of a delay
    static function table_t workload_a(real gain);
      table_t t = '0;
      t = with_entry(t, 1, 0.9 * gain, -0.05, 0, 0, 0);
      t = with_entry(t, 2, 0.1, 0.02 * gain, 1, 31, 0);
      t = with_entry(t, 3, -0.3 * gain, 0.1, 1, 1, 2);
      t = with_entry(t, 4, 0.2, -0.2 * gain, 3, 1, 1);
      t = with_entry(t, 5, 0.15 * gain, 0.05, 4, 2, 1);
      t = with_entry(t, 6, -0.1, 0.3 * gain, 5, 3, 4);
      t = with_entry(t, 7, 0.05 * gain, -0.02, 6, 17, 0);
      t = with_entry(t, 8, -0.07, 0.04 * gain, 2, 5, 0);
      return t;
    endfunction

    static function table_t workload_b(real gain);
      table_t t = '0;
      t = with_entry(t, 1, 0.8 * gain, 0.1, 0, 0, 0);
      t = with_entry(t, 2, 0.2, -0.1 * gain, 1, 1, 0);
      t = with_entry(t, 3, 0.05 * gain, 0.05, 2, 30, 0);
      t = with_entry(t, 4, -0.4, 0.2 * gain, 1, 2, 3);
      t = with_entry(t, 5, 0.3 * gain, -0.1, 4, 1, 1);
      t = with_entry(t, 6, 0.1, 0.1 * gain, 4, 7, 0);
      t = with_entry(t, 7, -0.2 * gain, 0.0, 5, 4, 6);
      t = with_entry(t, 8, 0.25, -0.15 * gain, 7, 1, 2);
      return t;
    endfunction

    // the same index fields with new coefficients and new unused bits
    static function table_t new_coefficients(table_t t);
      for (int number = 1; number <= SLOTS; number++)
        t = with_coef_word(t, number, coef_value(random_real(-0.9, 0.9)), coef_value(random_real(-0.9, 0.9)));
      return with_spare_bits(t);
    endfunction

    // bits 31:28 of every word and bits 27:23 of words 1 and 3 are stored but unused
    static function table_t with_spare_bits(table_t t);
      for (int word = 0; word < 4 * ROWS; word++) begin
        t[word * 32 + 28 +: 4] = 4'(random32());
        if (word % 2 == 1)
          t[word * 32 + 23 +: 5] = 5'(random32());
      end
      return t;
    endfunction

    static function table_t random_table();
      table_t t = '0;
      int products = 0;
      int choice;
      t = with_entry(t, 1, random_real(-1.5, 1.5), random_real(-1.5, 1.5), 0, 0, 0);
      for (int number = 2; number <= SLOTS; number++) begin
        choice = random_range(0, 99);
        if (choice < 15) begin
          t = with_entry(t, number, random_real(-1.0, 1.0), random_real(-1.0, 1.0), 0, 0, 0);
        end else if (choice < 60 || products == 4) begin
          t = with_entry(t, number, random_real(-1.0, 1.0), random_real(-1.0, 1.0), random_range(1, number - 1), random_range(1, 31), 0);
        end else begin
          products++;
          t = with_entry(t, number, random_real(-1.0, 1.0), random_real(-1.0, 1.0),
                         random_range(1, number - 1), random_range(1, number - 1), random_range(1, number - 1));
        end
      end
      return t;
    endfunction

    // A delay of the given level at entry slot + 1, behind earlier_lines other delay lines, so that it
    // takes line `earlier_lines` (bank earlier_lines % 3, row earlier_lines / 3). Products form the level as a chain.
    static function table_t line_table(int slot, int earlier_lines, int level, int samples_back);
      table_t t = '0;
      int number = 2;
      t = with_entry(t, 1, 0.3, 0.1, 0, 0, 0);
      for (int q = 1; q <= level; q++) begin
        t = with_entry(t, number, 0.1, -0.1, q == 1 ? 1 : number - 1, 1, 1);
        number++;
      end
      for (int k = 0; k < earlier_lines; k++) begin
        t = with_entry(t, number, 0.05, 0.05, 1, 1 + k, 0);
        number++;
      end
      return with_entry(t, slot + 1, 0.9, -0.6, level + 1, samples_back, 0);
    endfunction

    // Three layouts with delays of the input and of products at levels 1 to 4. Each differs from
    // the others in its index fields, so every change between them restarts the history.
    static function table_t restart_table(int kind, int samples_back);
      table_t t = '0;
      t = with_entry(t, 1, 0.6, -0.1, 0, 0, 0);
      case (kind)
        0: begin
          t = with_entry(t, 2, 0.5, 0.2, 1, 1, 1);
          t = with_entry(t, 3, 0.7, -0.3, 2, samples_back, 0);
          t = with_entry(t, 4, -0.4, 0.3, 3, 2, 1);
          t = with_entry(t, 5, 0.5, 0.5, 4, samples_back, 0);
          t = with_entry(t, 6, 0.3, -0.2, 4, 1, 1);
          t = with_entry(t, 7, -0.3, 0.1, 6, 5, 1);
          t = with_entry(t, 8, 0.4, 0.2, 7, samples_back, 0);
        end
        1: begin
          t = with_entry(t, 2, -0.5, 0.2, 1, 1, 1);
          t = with_entry(t, 3, 0.3, 0.3, 2, 1, 1);
          t = with_entry(t, 4, 0.6, -0.4, 3, samples_back, 0);
          t = with_entry(t, 5, 0.4, 0.1, 4, 1, 2);
          t = with_entry(t, 6, -0.6, 0.3, 5, samples_back, 0);
          t = with_entry(t, 7, 0.2, 0.4, 6, 1, 1);
          t = with_entry(t, 8, 0.5, -0.5, 7, samples_back, 0);
        end
        default: begin
          t = with_entry(t, 2, 0.4, -0.2, 1, samples_back, 0);
          t = with_entry(t, 3, -0.3, 0.3, 2, 1, 1);
          t = with_entry(t, 4, 0.2, 0.1, 3, samples_back, 0);
          t = with_entry(t, 5, 0.6, 0.3, 4, 2, 1);
          t = with_entry(t, 6, -0.4, -0.4, 5, 1, 3);
          t = with_entry(t, 7, 0.5, 0.1, 6, samples_back, 0);
          t = with_entry(t, 8, -0.2, 0.3, 7, 1, 2);
        end
      endcase
      return t;
    endfunction

    static function table_t illegal_set_of(table_t t);
      return with_entry(t, 4, 0.1, 0.0, 4, 4, 4);
    endfunction

    // the tables of the tables run, by number
    static function table_t named_table(string name);
      table_t t = '0;
      case (name)
        // R7: a delay of one read in the cycle in which its line is written
        "r7_delay_one": begin
          t = with_entry(t, 1, 1.0, 0.0, 0, 0, 0);
          t = with_entry(t, 2, 0.25, -0.5, 1, 1, 0);
          t = with_entry(t, 3, 1.5, 0.5, 2, 1, 1);
        end
        "r7_delay_of_delay": begin
          t = with_entry(t, 1, 1.0, 0.0, 0, 0, 0);
          t = with_entry(t, 2, 0.25, 0.0, 1, 1, 0);
          t = with_entry(t, 3, -0.5, 0.25, 2, 1, 0);
          t = with_entry(t, 4, 1.25, -0.75, 3, 1, 2);
        end
        // R8: four dependent products; entry 1 fields are ignored
        "r8_chain": begin
          t = with_entry(t, 1, 0.5, 0.0, 7, 9, 11);
          t = with_entry(t, 2, 0.5, 0.25, 1, 1, 1);
          t = with_entry(t, 3, -0.5, 0.5, 2, 1, 1);
          t = with_entry(t, 4, 0.75, -0.25, 3, 2, 1);
          t = with_entry(t, 5, 1.0, 1.0, 4, 3, 2);
        end
        // R10: delays up to 31, reaching back up to 93 samples
        "r10_long_delays": begin
          t = with_entry(t, 1, 0.5, 0.0, 0, 0, 0);
          t = with_entry(t, 2, 0.3, 0.1, 1, 31, 0);
          t = with_entry(t, 3, -0.2, 0.2, 2, 31, 0);
          t = with_entry(t, 4, 0.1, -0.3, 1, 16, 0);
          t = with_entry(t, 5, 0.2, 0.2, 3, 31, 0);
          t = with_entry(t, 6, 0.5, -0.5, 5, 2, 4);
          t = with_entry(t, 7, -0.4, 0.0, 6, 29, 0);
          t = with_entry(t, 8, 0.1, 0.1, 7, 31, 0);
        end
        // R11: -j cubed, with junk in the ignored fields of entry 1
        "r11_minus_j": begin
          t = with_entry(t, 1, 0.0, 0.0, 31, 31, 31);
          t = with_entry(t, 2, 1.0, 0.0, 1, 1, 1);
        end
        // seven lines, three in bank 0 and two in each other bank, reaching back up to 124 samples
        "seven_delays": begin
          t = with_entry(t, 1, 0.6, 0.1, 0, 0, 0);
          t = with_entry(t, 2, 0.2, -0.1, 1, 31, 0);
          t = with_entry(t, 3, -0.15, 0.2, 2, 31, 0);
          t = with_entry(t, 4, 0.1, 0.1, 3, 31, 0);
          t = with_entry(t, 5, 0.25, 0.05, 4, 31, 0);
          t = with_entry(t, 6, -0.2, -0.2, 1, 1, 0);
          t = with_entry(t, 7, 0.3, -0.05, 6, 30, 0);
          t = with_entry(t, 8, -0.1, 0.25, 1, 17, 0);
        end
        // long delays of product bases of levels 1 to 3, each line at a later level time
        "long_delays_of_products": begin
          t = with_entry(t, 1, 0.5, -0.1, 0, 0, 0);
          t = with_entry(t, 2, 0.4, 0.2, 1, 1, 1);
          t = with_entry(t, 3, -0.3, 0.3, 2, 31, 0);
          t = with_entry(t, 4, 0.6, -0.2, 2, 1, 3);
          t = with_entry(t, 5, 0.2, 0.4, 4, 31, 0);
          t = with_entry(t, 6, -0.5, 0.1, 5, 4, 2);
          t = with_entry(t, 7, 0.3, 0.3, 6, 31, 0);
          t = with_entry(t, 8, -0.25, -0.25, 7, 29, 0);
        end
        "eleven_delays": begin
          t = with_entry(t, 1, 0.8, 0.0, 0, 0, 0);
          for (int number = 2; number <= 12; number++)
            t = with_entry(t, number, 0.1 * (number % 5) - 0.2, 0.05 * (number % 3), number % 2 ? number - 1 : 1, 32 - number, 0);
        end
        "sixteen_entries": begin
          t = workload_a(1.0);
          for (int number = 9; number <= 16; number++)
            t = with_entry(t, number, 0.05, -0.05, number - 1, 31 - number, 0);
        end
        "junk_beyond_slots": begin
          t = workload_b(1.0);
          if (SLOTS < 16)
            t = with_entry(t, SLOTS + 1, 0.5, 0.5, 31, 31, 31);
        end
        "five_products": begin
          t = workload_a(0.7);
          for (int number = 2; number <= 6; number++)
            t = with_entry(t, number, 0.1, 0.0, 1, 1, 1);
        end
        "delay_of_itself": t = with_entry(workload_a(0.7), 3, 0.1, 0.0, 3, 5, 0);
        "delay_of_zero": t = with_entry(workload_a(0.7), 2, 0.1, 0.0, 1, 0, 0);
        "product_with_zero_field": t = with_entry(workload_a(0.7), 3, 0.1, 0.0, 1, 0, 2);
        "product_of_later_basis": t = with_entry(workload_a(0.7), 3, 0.1, 0.0, 1, 2, 3);
        "delay_without_source": t = with_entry(workload_a(0.7), 2, 0.1, 0.0, 0, 4, 0);
        "thirteen_delays": begin
          t = with_entry(t, 1, 1.0, 0.0, 0, 0, 0);
          for (int number = 2; number <= 14; number++)
            t = with_entry(t, number, 0.1, 0.0, 1, number, 0);
        end
        default: fail({"bench error: no table named ", name});
      endcase
      return t;
    endfunction

    // a table of more entries than SLOTS cannot be loaded as it stands, so it is skipped
    static function bit fits(table_t t, string name);
      if (table_needs(t) <= SLOTS)
        return 1;
      note($sformatf("SKIPPED table %s: it needs %0d entries and a set holds only SLOTS = %0d", name, table_needs(t), SLOTS));
      return 0;
    endfunction

  endclass

endpackage


module halfmoon_dpd_tb;
  import halfmoon_dpd_tb_model::*;

  // Ports

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic [31:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic [127:0] cap_in_data = 0;
  logic cap_in_valid = 0;
  wire [127:0] cap_out_data;
  wire cap_out_valid;
  logic [11:0] s_axi_awaddr = 0;
  logic [2:0] s_axi_awprot = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic [2:0] s_axi_arprot = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

`ifdef HALFMOON_DPD_SLOTS
  halfmoon_dpd #(.SLOTS(SLOTS)) dut (
`else
  halfmoon_dpd dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .cap_in_data(cap_in_data),
    .cap_in_valid(cap_in_valid),
    .cap_out_data(cap_out_data),
    .cap_out_valid(cap_out_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks

  // bench::cycle counts clk rising edges; aclk rises on the even ones.
  real period_ns = 0.904;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      bench::cycle = bench::cycle + 1;
      clk = 1;
      aclk = bench::cycle[0] ? 1'b0 : 1'b1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  longint watchdog_cycles = 60000;

  // Stream, capture and core reset monitor

  // rst_n is first sampled at edge 1 and aresetn at edge 2
  bit core_in_reset = 1;
  longint core_low_edge = 1;
  longint core_high_edge = -1;
  bit collapse_due = 0;
  longint last_ready = -1;
  bit one_cycle_pulse = 0;

  bit measure = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_count = 0;
  longint latency_accept = -1;
  longint latency_seen = -1;
  longint valid_from = -1;

  logic [128:0] capture_seen[4];
  longint capture_from = 4;
  int capture_checked = 0;

  always @(posedge clk) begin
    longint now;
    logic [128:0] expected_capture;
    bit was_accepted;
    longint ready_before;

    now = bench::cycle;
    ready_before = last_ready;
    if (now > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      bench::finish_now();
    end

    // capture bus, two clocks through
    capture_seen[now % 4] = {cap_in_valid, cap_in_data};
    if (now >= capture_from) begin
      capture_checked++;
      expected_capture = capture_seen[(now - 2) % 4];
      if ({cap_out_valid, cap_out_data} !== expected_capture)
        bench::fail($sformatf("capture bus: got valid %0b data %032h, expected valid %0b data %032h",
                              cap_out_valid, cap_out_data, expected_capture[128], expected_capture[127:0]));
    end
    cap_in_valid <= 1'(bench::random32());
    cap_in_data <= {bench::random32(), bench::random32(), bench::random32(), bench::random32()};

    // core reset as the pin sees it; samples in flight are lost
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1;
      core_low_edge = now;
      collapse_due = 1;
      bench::drop_from(now + 2);
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_high_edge = now;
      last_ready = -1;
    end
    if (one_cycle_pulse && !rst_n) begin
      rst_n <= 1;
      one_cycle_pulse = 0;
    end

    // The registered reset is low from L + 1, so no sample may be taken there even where a frame
    // starts. The reset at power-up is left out.
    if (now == core_low_edge + 1 && core_high_edge >= 0) begin
      if (s_axis_tvalid && ready_before >= 0 && now - ready_before == FRAME)
        bench::frame_start_at_reset++;
      if (s_axis_tready)
        bench::fail($sformatf("s_axis_tready high at cycle %0d, L + 1 of the core reset sampled low at cycle %0d", now, core_low_edge));
    end

    // s_axis_tready high from two clocks after rst_n until the first sample, whose acceptance
    // starts frame 0, then in the first cycle of every frame
    if (core_in_reset) begin
      if (s_axis_tready && now >= core_low_edge + 2)
        bench::fail("s_axis_tready high while the core is in reset");
    end else if (last_ready < 0) begin
      if (!s_axis_tready && now >= core_high_edge + 2)
        bench::fail("s_axis_tready low before the first sample after rst_n");
      if (s_axis_tready && s_axis_tvalid && now >= core_high_edge + 2)
        last_ready = now;
    end else if (s_axis_tready) begin
      if (now - last_ready != FRAME)
        bench::fail($sformatf("s_axis_tready %0d cycles after the previous one", now - last_ready));
      last_ready = now;
    end else if (now - last_ready >= FRAME) begin
      bench::fail("a frame passed without s_axis_tready");
      last_ready = now;
    end

    // accept; valid_from is the first edge of TVALID for the sample on the bus
    if (s_axis_tvalid && valid_from < 0)
      valid_from = now;
    was_accepted = s_axis_tvalid && s_axis_tready;
    if (was_accepted) begin
      if (core_in_reset || now <= core_low_edge + 1) begin
        bench::lost_at_reset++;
        if (now == core_low_edge + 1)
          bench::discarded_at_reset++;
      end else begin
        if (bench::source_period == 0) begin
          bench::accept(now, s_axis_tdata, -1, LATENCY);
        end else if (valid_from < core_high_edge + 2) begin
          // held through rst_n, so its latency counts from H + 2, the first edge that can take it
          bench::held_through_reset++;
          if (now != core_high_edge + 2)
            bench::fail($sformatf("sample held through rst_n accepted at cycle %0d, expected %0d", now, core_high_edge + 2));
          bench::accept(now, s_axis_tdata, core_high_edge + 2, LATENCY);
        end else begin
          bench::accept(now, s_axis_tdata, valid_from, LATENCY + bench::source_wait);
        end
        if (measure) begin
          if (measure_first < 0)
            measure_first = now;
          measure_last = now;
          measure_count++;
          if (latency_accept < 0)
            latency_accept = now;
        end
      end
    end

    // outputs, each exactly LATENCY clocks after its sample
    if (m_axis_tvalid && latency_accept >= 0 && latency_seen < 0)
      latency_seen = now;
    if (bench::output_due()) begin
      if (m_axis_tvalid)
        bench::check_output(1, m_axis_tdata);
      else if (collapse_due && now == core_low_edge + 1)
        bench::check_output(0, 0);
      else begin
        bench::fail($sformatf("no output for sample %0d accepted at cycle %0d", bench::pending[0].number, bench::pending[0].at));
        bench::check_output(0, 0);
      end
    end else if (m_axis_tvalid && now >= core_low_edge + 2) begin
      bench::fail("m_axis_tvalid with no sample due");
    end
    if (collapse_due && now >= core_low_edge + 1) begin
      bench::collapse_branches(core_low_edge);
      collapse_due = 0;
    end

    // next input
    if (was_accepted)
      valid_from = -1;
    if (was_accepted || !s_axis_tvalid) begin
      s_axis_tvalid <= 0;
      if (bench::source_wants()) begin
        s_axis_tvalid <= 1;
        s_axis_tdata <= bench::next_sample();
      end
    end
  end

  // AXI4-Lite master

  bit axi_random = 0;
  bit hold_bready = 0;
  bit hold_rready = 0;
  int wr_next = 0;
  int wr_current = -1;
  int b_queue[$];
  int rd_next = 0;
  int rd_current = -1;
  int r_queue[$];
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  int ar_wait;

  // a one-cycle core reset once these transfers are accepted (-1: none)
  bit pulse_armed = 0;
  int pulse_write = -1;
  int pulse_read = -1;

  // resets ended from this block, so that a transfer can be on the bus in the first cycle after
  bit axi_release = 0;
  bit core_release = 0;

  bit axi_in_reset = 1;
  longint axi_low_edge = 2;
  longint axi_high_edge = -1;
  longint ready_after_axi_reset = -1;
  bit last_bvalid = 0;
  bit last_bready = 0;
  bit last_rvalid = 0;
  bit last_rready = 0;
  logic [1:0] last_bresp = 0;
  logic [33:0] last_r = 0;

  // The core's reset flag stays up until the AXI side clears it, which it does within a few
  // edges of rst_n ending unless aresetn holds it off. A reset that ended just before aresetn
  // may go either way.
  function automatic void axi_reset_ended();
    if (core_in_reset || core_high_edge >= axi_low_edge)
      bench::after_axi_reset(1, 1);
    else if (core_high_edge > axi_low_edge - 6)
      bench::after_axi_reset(0, 0);
    else
      bench::after_axi_reset(0, 1);
  endfunction

  task automatic present_next();
    int id;
    if (wr_current < 0 && wr_next < bench::wr_posted) begin
      id = wr_next++;
      wr_current = id;
      aw_done = 0;
      w_done = 0;
      aw_wait = axi_random ? bench::random_range(0, 3) : 0;
      w_wait = axi_random ? bench::random_range(0, 3) : 0;
      s_axi_awaddr <= bench::wr_addr[id];
      s_axi_wdata <= bench::wr_data[id];
      s_axi_wstrb <= axi_random && !bench::wr_addr[id][11] ? 4'(bench::random32()) : bench::wr_strobe[id];
      s_axi_awprot <= axi_random ? 3'(bench::random32()) : 3'd0;
      if (aw_wait == 0)
        s_axi_awvalid <= 1;
      if (w_wait == 0)
        s_axi_wvalid <= 1;
    end
    if (rd_current < 0 && rd_next < bench::rd_posted) begin
      id = rd_next++;
      rd_current = id;
      ar_wait = axi_random ? bench::random_range(0, 3) : 0;
      s_axi_araddr <= bench::rd_addr[id];
      s_axi_arprot <= axi_random ? 3'(bench::random32()) : 3'd0;
      if (ar_wait == 0)
        s_axi_arvalid <= 1;
    end
  endtask

  always @(posedge aclk) begin
    longint now;
    int id;
    now = bench::cycle;

    // aresetn as the pin sees it; the outputs are low from the second aclk edge on
    if (!aresetn && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_low_edge = now;
    end else if (aresetn && axi_in_reset) begin
      axi_in_reset = 0;
      axi_high_edge = now;
      ready_after_axi_reset = -1;
      axi_reset_ended();
    end
    if (!axi_in_reset && ready_after_axi_reset < 0 && (s_axi_awready || s_axi_wready || s_axi_arready))
      ready_after_axi_reset = now;
    if (now >= axi_low_edge + 4 && (axi_in_reset || now <= axi_high_edge + 2))
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_bresp != 0 || s_axi_arready || s_axi_rvalid || s_axi_rdata != 0 || s_axi_rresp != 0)
        bench::fail("an AXI4-Lite output is high during aresetn");

    // responses held until taken
    if (last_bvalid && !last_bready && aresetn && !(s_axi_bvalid && s_axi_bresp == last_bresp))
      bench::fail("BVALID or BRESP changed before BREADY");
    if (last_rvalid && !last_rready && aresetn && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == last_r))
      bench::fail("RVALID or read data changed before RREADY");
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_r = {s_axi_rresp, s_axi_rdata};

    if (core_release) begin
      rst_n <= 1;
      core_release = 0;
    end

    if (!aresetn) begin
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
      s_axi_bready <= 0;
      s_axi_rready <= 0;
      foreach (b_queue[k])
        bench::wr_state[b_queue[k]] = LOST;
      foreach (r_queue[k])
        bench::rd_state[r_queue[k]] = LOST;
      b_queue.delete();
      r_queue.delete();
      if (wr_current >= 0)
        bench::wr_state[wr_current] = LOST;
      if (rd_current >= 0)
        bench::rd_state[rd_current] = LOST;
      wr_current = -1;
      rd_current = -1;
      if (axi_release) begin
        aresetn <= 1;
        axi_release = 0;
        s_axi_bready <= 1;
        s_axi_rready <= 1;
        present_next();
      end
    end else begin

      // write response
      if (s_axi_bvalid) begin
        if (b_queue.size() == 0) begin
          bench::fail("BVALID with no write outstanding");
        end else begin
          bench::write_response_seen(b_queue[0]);
          if (s_axi_bready)
            bench::write_done(b_queue.pop_front(), s_axi_bresp);
        end
      end

      // write address and data
      if (wr_current >= 0) begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_done = 1;
          s_axi_awvalid <= 0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_done = 1;
          s_axi_wvalid <= 0;
        end
        if (aw_done && w_done) begin
          bench::write_accepted(wr_current);
          b_queue.push_back(wr_current);
          wr_current = -1;
        end else begin
          if (!aw_done && !s_axi_awvalid) begin
            if (aw_wait == 0)
              s_axi_awvalid <= 1;
            else
              aw_wait--;
          end
          if (!w_done && !s_axi_wvalid) begin
            if (w_wait == 0)
              s_axi_wvalid <= 1;
            else
              w_wait--;
          end
        end
      end

      // read data
      if (s_axi_rvalid) begin
        if (r_queue.size() == 0) begin
          bench::fail("RVALID with no read outstanding");
        end else begin
          id = r_queue[0];
          if (bench::rd_seen_at[id] < 0)
            bench::rd_seen_at[id] = now;
          if (s_axi_rready)
            bench::read_done(r_queue.pop_front(), s_axi_rresp, s_axi_rdata);
        end
      end

      // read address
      if (rd_current >= 0) begin
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 0;
          bench::rd_state[rd_current] = ACCEPTED;
          bench::rd_accepted_at[rd_current] = now;
          r_queue.push_back(rd_current);
          rd_current = -1;
        end else if (!s_axi_arvalid) begin
          if (ar_wait == 0)
            s_axi_arvalid <= 1;
          else
            ar_wait--;
        end
      end

      // The reset is then sampled low at the next clk edge, which is not an aclk edge.
      if (pulse_armed && (pulse_write < 0 || bench::wr_state[pulse_write] != POSTED)
                      && (pulse_read < 0 || bench::rd_state[pulse_read] != POSTED)) begin
        rst_n <= 0;
        one_cycle_pulse = 1;
        pulse_armed = 0;
      end

      present_next();
      s_axi_bready <= hold_bready ? 1'b0 : axi_random ? bench::random_range(0, 3) != 0 : 1'b1;
      s_axi_rready <= hold_rready ? 1'b0 : axi_random ? bench::random_range(0, 3) != 0 : 1'b1;
    end
  end

  // Address READY around a core reset

  // A core reset sampled low at edge L lets one more address in at the first aclk edge from L + 2
  // on (the last address edge). AWREADY and ARREADY are then low until the return edge, H + 4 or
  // H + 5 (whichever is an aclk edge), or H + 6 after a reset sampled low at one edge only that
  // ends on an aclk edge. At the return edge each is high unless its channel still holds a
  // transfer whose response has not been taken. The rule is for a core reset alone, so a reset
  // that meets aresetn, or comes before the slave is back from one, is left out and noted.
  bit address_pin_low = 1;
  bit address_judged = 0;
  bit axi_settled = 0;
  bit aw_held = 0;
  bit ar_held = 0;
  longint address_low_edge = -1;
  longint address_last_edge = -1;
  longint address_high_edge = -1;
  longint address_return_edge = -1;
  longint address_returned_for = -1;
  int address_resets = 0;
  int address_resets_judged = 0;

  always @(posedge clk) begin
    longint now;
    now = bench::cycle;

    // rst_n as the pin sees it, leaving out the reset at power-up, which meets aresetn
    if (!rst_n && !address_pin_low) begin
      address_pin_low = 1;
      if (address_low_edge >= 0)
        bench::note($sformatf("core reset at cycle %0d came before the address READY return of the one at cycle %0d", now, address_low_edge));
      address_resets++;
      address_low_edge = now;
      address_last_edge = now + 2 + now % 2;
      address_return_edge = -1;
      address_judged = axi_settled && aresetn;
      if (!address_judged)
        bench::note($sformatf("core reset at cycle %0d meets aresetn, so its address READY is not judged", now));
    end else if (rst_n && address_pin_low) begin
      address_pin_low = 0;
      if (address_low_edge >= 0) begin
        address_high_edge = now;
        if (now == address_low_edge + 1 && now % 2 == 0)
          address_return_edge = now + 6;
        else
          address_return_edge = now + 4 + now % 2;
      end
    end

    if (now % 2 == 0) begin
      if (!aresetn) begin
        if (address_judged && address_low_edge >= 0)
          bench::note($sformatf("aresetn at cycle %0d meets the core reset at cycle %0d, so its address READY is not judged", now, address_low_edge));
        address_judged = 0;
        axi_settled = 0;
        aw_held = 0;
        ar_held = 0;
      end else begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          axi_settled = 1;

        // none after the last address edge
        if (address_judged && now > address_last_edge && (address_return_edge < 0 || now < address_return_edge)) begin
          if (s_axi_awvalid && s_axi_awready)
            bench::fail($sformatf("write address taken at cycle %0d, after cycle %0d, the last edge that the core reset at cycle %0d allows",
                                  now, address_last_edge, address_low_edge));
          else if (s_axi_awready)
            bench::fail($sformatf("AWREADY high at cycle %0d, between the last address edge %0d and the return edge of the core reset at cycle %0d",
                                  now, address_last_edge, address_low_edge));
          if (s_axi_arvalid && s_axi_arready)
            bench::fail($sformatf("read address taken at cycle %0d, after cycle %0d, the last edge that the core reset at cycle %0d allows",
                                  now, address_last_edge, address_low_edge));
          else if (s_axi_arready)
            bench::fail($sformatf("ARREADY high at cycle %0d, between the last address edge %0d and the return edge of the core reset at cycle %0d",
                                  now, address_last_edge, address_low_edge));
        end

        // back at exactly the return edge
        if (address_judged && now == address_return_edge) begin
          if (!aw_held && !s_axi_awready)
            bench::fail($sformatf("AWREADY low at cycle %0d, the return edge of the core reset from cycle %0d to %0d",
                                  now, address_low_edge, address_high_edge));
          if (!ar_held && !s_axi_arready)
            bench::fail($sformatf("ARREADY low at cycle %0d, the return edge of the core reset from cycle %0d to %0d",
                                  now, address_low_edge, address_high_edge));
          address_returned_for = address_low_edge;
          address_resets_judged++;
        end

        // a channel holds its transfer from the address handshake to the response handshake
        if (s_axi_bvalid && s_axi_bready)
          aw_held = 0;
        if (s_axi_awvalid && s_axi_awready)
          aw_held = 1;
        if (s_axi_rvalid && s_axi_rready)
          ar_held = 0;
        if (s_axi_arvalid && s_axi_arready)
          ar_held = 1;
      end
      if (address_low_edge >= 0 && address_return_edge >= 0 && now >= address_return_edge) begin
        address_low_edge = -1;
        address_judged = 0;
      end
    end
  end

  // Waiting

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic wait_write(int id);
    int waited = 0;
    while (bench::write_open(id)) begin
      @(posedge aclk);
      if (++waited > 5000) begin
        bench::fail($sformatf("write %03h <- %08h never completed", bench::wr_addr[id], bench::wr_data[id]));
        return;
      end
    end
  endtask

  task automatic wait_read(int id);
    int waited = 0;
    while (bench::read_open(id)) begin
      @(posedge aclk);
      if (++waited > 5000) begin
        bench::fail($sformatf("read %03h never completed", bench::rd_addr[id]));
        return;
      end
    end
  endtask

  // transfers complete in order on each channel
  task automatic wait_axi();
    wait_write(bench::wr_posted - 1);
    wait_read(bench::rd_posted - 1);
  endtask

  task automatic wait_samples(int count);
    int target = bench::accepted + count;
    int waited = 0;
    while (bench::accepted < target) begin
      @(posedge clk);
      if (++waited > 20 * FRAME * count + 1000) begin
        bench::fail($sformatf("only %0d of %0d samples accepted", count - (target - bench::accepted), count));
        return;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    bench::source_on = 0;
    while (bench::pending.size() > 0 || s_axis_tvalid) begin
      @(posedge clk);
      if (++waited > 100000) begin
        bench::fail("pending samples never came out");
        return;
      end
    end
    clk_cycles(LATENCY + 4);
  endtask

  // Register access

  task automatic activate(int set_number, bit swap, bit expect_legal);
    wait_write(bench::post_checked_activate(set_number, swap, expect_legal));
  endtask

  // write a table into the idle bank and make it active
  task automatic load_and_activate(int set_number, table_t t);
    void'(bench::load_set(set_number, t));
    activate(set_number, 1, table_legal(t));
  endtask

  task automatic read_check(logic [11:0] address, int expect_resp, logic [31:0] expect_data);
    wait_axi();
    wait_read(bench::post_read(address, expect_resp, 1, expect_data));
  endtask

  task automatic check_info();
    int id;
    wait_axi();
    id = bench::post_read(INFO, OKAY, 0, 0);
    wait_read(id);
    bench::check_info(id);
  endtask

  task automatic check_status();
    int id;
    wait_axi();
    id = bench::post_read(STATUS, OKAY, 0, 0);
    wait_read(id);
    bench::check_status(id);
  endtask

  task automatic check_idle_set(int set_number);
    wait_axi();
    wait_read(bench::post_set_reads(set_number));
  endtask

  // Resets

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 0;
    clk_cycles(cycles);
    rst_n <= 1;
    bench::after_core_reset(0);
  endtask

  task automatic pulse_on_accept(int write_id, int read_id);
    pulse_write = write_id;
    pulse_read = read_id;
    pulse_armed = 1;
    wait_write(write_id);
    wait_read(read_id);
  endtask

  // Common start and end

  task automatic start();
    clk_cycles(16);
    @(posedge aclk);
    aresetn <= 1;
    rst_n <= 1;
    bench::after_core_reset(0);
    bench::refused_known = 1;
    clk_cycles(4);
    check_info();
    check_status();
  endtask

  task automatic finish_test();
    drain();
    wait_axi();
    bench::check_activations_taken();
    if (address_resets > 0)
      $display("summary: %0d core resets, %0d of them judged for address READY", address_resets, address_resets_judged);
    bench::summary(capture_checked);
    bench::finish_now();
  endtask

  // Runs

  task automatic test_workload();
    table_t current;
    watchdog_cycles = 40000;
    start();
    current = bench::workload_a(1.0);
    load_and_activate(1, current);
    bench::source_on = 1;
    measure = 1;
    for (int round = 0; round < 10; round++) begin
      wait_samples(bench::random_range(200, 320));
      if (round % 3 == 2)
        current = (round % 2) ? bench::workload_a(bench::random_real(0.5, 1.5)) : bench::workload_b(bench::random_real(0.5, 1.5));
      else
        current = bench::new_coefficients(current);
      load_and_activate(2 + round, current);
    end
    wait_samples(200);
    measure = 0;
    drain();
    if (measure_count > 1)
      $display("FIGURE cycles_per_sample %0.3f", real'(measure_last - measure_first) / real'(measure_count - 1));
    else
      bench::fail("no samples measured");
    if (latency_seen >= 0)
      $display("FIGURE latency_cycles %0d", latency_seen - latency_accept);
    else
      bench::fail("no output seen for the latency figure");
    finish_test();
  endtask

  logic [31:0] vectors[0:1023];

  task automatic test_model();
    string cases[12] = '{"identity", "four_products", "delays_31", "delays_31_of_products", "delay_of_delay",
                         "r7_delay_one", "r7_delay_of_delay", "r8_chain", "r11_minus_j", "saturation",
                         "rounding_ties", "illegal_five_products"};
    table_t t;
    int set_number;
    int count;
    bit legal;
    watchdog_cycles = 60000;
    start();
    foreach (cases[c]) begin
      for (int k = 0; k < 1024; k++)
        vectors[k] = 32'hdead_beef;
      $readmemh({"tests/cases/", cases[c], ".hex"}, vectors);
      legal = vectors[2][0];
      set_number = int'(vectors[3]);
      count = int'(vectors[4]);
      if (vectors[4] == 32'hdead_beef || count > 490 || set_number >= SETS) begin
        bench::fail($sformatf("tests/cases/%s.hex is missing or malformed", cases[c]));
        continue;
      end
      if (int'(vectors[1]) != SLOTS) begin
        bench::fail($sformatf("tests/cases/%s.hex was made for SLOTS = %0d; run model/make_vectors.py", cases[c], vectors[1]));
        continue;
      end
      for (int w = 0; w < 32; w++)
        t[w * 32 +: 32] = vectors[5 + w];
      if (table_needs(t) != int'(vectors[0]) || table_needs(t) > SLOTS)
        bench::fail($sformatf("case %s: the file says %0d entries, the set holds %0d", cases[c], vectors[0], table_needs(t)));
      if (table_legal(t) != legal)
        bench::fail($sformatf("case %s: the bench's legality check disagrees with the Python model", cases[c]));
      core_reset(8);
      clk_cycles(4);
      void'(bench::load_set(set_number, t));
      activate(set_number, 1, legal);
      bench::source_queue.delete();
      bench::expect_queue.delete();
      for (int k = 0; k < count; k++) begin
        bench::source_queue.push_back(vectors[37 + 2 * k]);
        bench::expect_queue.push_back(vectors[38 + 2 * k]);
      end
      bench::source_from_queue = 1;
      bench::source_on = 1;
      wait_samples(count);
      drain();
      bench::source_from_queue = 0;
      $display("case %s: %0d samples replayed", cases[c], count);
    end
    if (bench::file_checked == 0)
      bench::fail("no vector was checked");
    finish_test();
  endtask

  // Samples taken by the core, each exactly `spacing` clocks after the one before
  task automatic check_accept_spacing(int count, int spacing);
    longint last_at = -1;
    int taken = 0;
    int waited = 0;
    while (taken < count && waited < 2 * spacing * count + 100) begin
      @(posedge clk);
      waited++;
      if (s_axis_tvalid && s_axis_tready) begin
        if (last_at >= 0 && bench::cycle - last_at != spacing)
          bench::fail($sformatf("sample taken %0d clocks after the one before, expected %0d", bench::cycle - last_at, spacing));
        last_at = bench::cycle;
        taken++;
      end
    end
    if (taken < count)
      bench::fail($sformatf("only %0d of %0d samples taken at one every %0d clocks", taken, count, spacing));
  endtask

  // Set 1 holds entry 1 at 1.0 and zero in every other word of its eight rows. TVALID rises once
  // every two frames and is then held high, and every result must leave exactly LATENCY clocks
  // after its sample, for one cycle.
  task automatic identity_stream();
    table_t identity = with_entry('0, 1, 1.0, 0.0, 0, 0, 0);
    read_check(INFO, OKAY, {8'd0, 8'(LATENCY), 8'(SETS), 8'(SLOTS)});
    void'(bench::load_rows(1, identity, ROWS));
    activate(1, 1, 1);
    if (bench::activate_value != 32'h101 || bench::shadow[bench::active_bank][1][0] != 32'h0000_4000)
      bench::fail("bench error: the identity set is not set 1 with word 0x880 = 0x00004000");

    bench::source_period = 2 * FRAME;
    bench::source_phase = int'((bench::cycle + 2) % (2 * FRAME));
    bench::source_on = 1;
    check_accept_spacing(24, 2 * FRAME);
    @(posedge clk);
    bench::source_period = 0;
    check_accept_spacing(48, FRAME);
    drain();
    $display("identity set: %0d outputs checked, %0d of them measured from the first cycle of TVALID",
             bench::outputs_checked, bench::from_valid_checked);
    if (bench::from_valid_checked < 24)
      bench::fail("fewer than 24 outputs of the source at one sample every two frames were measured from TVALID");
  endtask

  task automatic test_tables();
    string legal_tables[10] = '{"r7_delay_one", "r7_delay_of_delay", "r8_chain", "r10_long_delays", "seven_delays",
                                "long_delays_of_products", "r11_minus_j", "eleven_delays", "sixteen_entries",
                                "junk_beyond_slots"};
    int legal_samples[10] = '{80, 80, 120, 300, 200, 160, 120, 120, 120, 80};
    string illegal_tables[7] = '{"five_products", "delay_of_itself", "delay_of_zero", "product_with_zero_field",
                                 "product_of_later_basis", "delay_without_source", "thirteen_delays"};
    table_t t;
    table_t held;
    watchdog_cycles = 60000;
    start();
    identity_stream();
    bench::source_on = 1;

    // legal tables at full rate, -j often at the input
    foreach (legal_tables[k]) begin
      t = bench::named_table(legal_tables[k]);
      bench::special_every = legal_tables[k] == "r11_minus_j" ? 2 : 5;
      if (legal_tables[k] == "junk_beyond_slots") begin
        if (SLOTS == 16) begin
          bench::note("SLOTS = 16: no entry lies beyond SLOTS, table junk_beyond_slots is skipped");
          continue;
        end
        void'(bench::load_rows(1 + k, t, ROWS));
        activate(1 + k, 1, 1);
      end else begin
        if (!bench::fits(t, legal_tables[k]))
          continue;
        load_and_activate(1 + k, t);
      end
      wait_samples(legal_samples[k]);
    end

    // illegal sets are refused and the set in use stays
    held = bench::workload_a(0.7);
    load_and_activate(9, held);
    wait_samples(60);
    foreach (illegal_tables[k]) begin
      t = bench::named_table(illegal_tables[k]);
      if (!bench::fits(t, illegal_tables[k]))
        continue;
      void'(bench::load_set(10, t));
      activate(10, 1, 0);
      check_status();
      wait_samples(30);
    end

    // SWAP = 0: an illegal and a legal set of the active bank
    void'(bench::load_set(11, bench::illegal_set_of(held)));
    void'(bench::load_set(12, bench::workload_b(0.9)));
    void'(bench::load_set(13, bench::new_coefficients(bench::workload_b(0.9))));
    activate(12, 1, 1);
    wait_samples(40);
    activate(11, 0, 0);
    check_status();
    wait_samples(40);
    activate(13, 0, 1);
    check_status();
    wait_samples(80);

    // S2: in the old table the last entry is a product of level 1 to 4 delayed by one or two
    // samples. The index change comes at full rate, so the last old samples still need the
    // values that the samples before them wrote just ahead of the switch.
    bench::special_every = 5;
    for (int level = 1; level <= 4; level++)
      for (int delay = 1; delay <= 2; delay++) begin
        load_and_activate(14, bench::line_table(level + 1, 0, level, delay));
        wait_samples(12);
        load_and_activate(15, bench::new_coefficients(bench::line_table(level + 1, 0, level, delay + 1)));
        wait_samples(12);
      end
    finish_test();
  endtask

  task automatic test_activate();
    table_t tables[6];
    int marks[6];
    int last;
    int read_id;
    logic [31:0] old_word;
    logic [31:0] new_word;
    watchdog_cycles = 40000;
    start();
    bench::source_on = 1;
    tables[0] = bench::workload_a(1.0);
    tables[1] = bench::workload_b(1.0);
    tables[2] = bench::new_coefficients(bench::workload_b(1.0));
    tables[3] = bench::workload_a(0.6);
    tables[4] = bench::with_spare_bits(bench::random_table());
    tables[5] = bench::new_coefficients(tables[4]);
    wait_samples(20);

    // rows back to back around two activations and a reload, nothing waited for
    void'(bench::load_set(2, tables[0]));
    marks[0] = bench::load_set(3, tables[1]);
    marks[1] = bench::post_activate(2, 1, 1);
    marks[2] = bench::load_set(5, tables[2]) - 4 * (SLOTS / 2) + 1;
    void'(bench::load_set(6, tables[3]));
    marks[3] = bench::post_activate(5, 1, 1);
    marks[4] = bench::load_set(7, tables[4]) - 4 * (SLOTS / 2) + 1;
    marks[5] = bench::post_activate(6, 0, 1);
    last = bench::load_set(8, tables[5]);
    wait_write(last);
    foreach (marks[k])
      bench::show_write(marks[k]);
    check_status();

    // both banks read back
    check_idle_set(2);
    check_idle_set(3);
    check_idle_set(7);
    check_idle_set(8);
    activate(3, 1, 1);
    check_status();
    check_idle_set(5);
    check_idle_set(6);
    wait_samples(60);

    // set store reads and row writes on both channels at once
    void'(bench::post_set_reads(5));
    void'(bench::load_set(10, tables[0]));
    void'(bench::post_set_reads(6));
    check_idle_set(10);

    // a read right behind a swap waits for it and then reads the new idle bank
    void'(bench::load_set(2, tables[3]));
    wait_axi();
    old_word = bench::shadow[1 - bench::active_bank][2][0];
    new_word = bench::shadow[bench::active_bank][2][0];
    last = bench::post_checked_activate(5, 1, 1);
    while (bench::wr_state[last] == POSTED)
      @(posedge aclk);
    read_id = bench::post_read(bench::store_address(2, 0, 0), OKAY, 0, 0);
    wait_write(last);
    wait_read(read_id);
    bench::check_read_behind_swap(read_id, last, old_word, new_word);
    wait_samples(60);
    check_idle_set(3);
    check_idle_set(7);

    // registers
    read_check(ACTIVATE, OKAY, bench::activate_value);
    read_check(12'h00c, SLVERR, 0);
    read_check(12'h400, SLVERR, 0);
    read_check(12'h7fc, SLVERR, 0);
    void'(bench::post_write(12'h010, 32'h1234_5678, SLVERR));
    void'(bench::post_write(12'h7f0, 32'h1234_5678, SLVERR));
    void'(bench::post_write(INFO, 32'hffff_ffff, OKAY));
    void'(bench::post_write(STATUS, 32'hffff_ffff, OKAY));
    read_check(ACTIVATE, OKAY, bench::activate_value);
    check_info();
    check_status();

    // a second activation right behind the first
    void'(bench::load_set(9, tables[1]));
    void'(bench::post_activate(6, 0, 1));
    last = bench::post_activate(9, 1, 1);
    wait_write(last);
    check_status();
    wait_samples(100);

    // S3: a lone word write changes only its own bytes, after a full row of another set
    void'(bench::load_set(13, tables[1]));
    void'(bench::load_set(14, tables[3]));
    void'(bench::load_rows(15, tables[0], 1));
    void'(bench::store_write(14, 1, 3, bench::with_new_coef(bench::idle_word(14, 1, 3))));
    void'(bench::store_write(14, 2, 0, bench::with_new_coef(bench::idle_word(14, 2, 0))));
    void'(bench::store_write_bytes(14, 3, 1, bench::idle_word(14, 3, 1) ^ 32'hff80_ff5a, 4'b0101));
    check_idle_set(14);
    activate(14, 1, 1);
    wait_samples(40);

    // S3: a swap between two word writes of one row mixes nothing
    void'(bench::load_set(13, tables[2]));
    void'(bench::store_write(13, 0, 0, bench::with_new_coef(bench::idle_word(13, 0, 0))));
    void'(bench::store_write(13, 0, 1, bench::with_new_coef(bench::idle_word(13, 0, 1))));
    activate(13, 1, 1);
    void'(bench::store_write(13, 0, 2, bench::with_new_coef(bench::idle_word(13, 0, 2))));
    void'(bench::store_write(13, 0, 3, bench::with_new_coef(bench::idle_word(13, 0, 3))));
    check_idle_set(13);
    wait_samples(40);
    activate(13, 1, 1);
    check_idle_set(13);
    check_status();
    wait_samples(60);

    read_beside_held_response();
    wait_samples(20);
    finish_test();
  endtask

  // Reads and writes run independently, so a set store read and a register read complete while
  // the response of a set store write waits for BREADY. The read sees the written word.
  task automatic read_beside_held_response();
    int write_id;
    int store_read;
    int info_read;
    int waited = 0;
    logic [31:0] data;
    wait_axi();
    hold_bready = 1;
    data = bench::with_new_coef(bench::idle_word(12, 2, 0));
    write_id = bench::store_write(12, 2, 0, data);
    while (bench::wr_seen_at[write_id] < 0 && waited < 100) begin
      @(posedge aclk);
      waited++;
    end
    if (bench::wr_seen_at[write_id] < 0)
      bench::fail("no write response while BREADY is held low");
    store_read = bench::post_read(bench::store_address(12, 2, 0), OKAY, 1, data);
    info_read = bench::post_read(INFO, OKAY, 1, {8'd0, 8'(LATENCY), 8'(SETS), 8'(SLOTS)});
    waited = 0;
    while (bench::read_open(info_read) && waited < 100) begin
      @(posedge aclk);
      waited++;
    end
    if (bench::read_open(store_read) || bench::read_open(info_read))
      bench::fail("reads waited for the B handshake of an earlier write");
    else
      $display("reads beside a held write response: B at cycle %0d, R at cycles %0d and %0d",
               bench::wr_seen_at[write_id], bench::rd_seen_at[store_read], bench::rd_seen_at[info_read]);
    if (!bench::write_open(write_id))
      bench::fail("the write ended while BREADY was held low");
    hold_bready = 0;
    wait_axi();
  endtask

  // A set store read whose address is taken at the last edge that a core reset lets one in, with
  // rst_n low for a few clocks only. The reset flag is then cleared before the read would reach
  // the set store, and the read must still be refused. RREADY stays low until well after rst_n
  // rises, so the response waits across the end of the reset.
  task automatic read_at_last_address_edge(int length, bit odd_low);
    int read_id;
    int waited = 0;
    longint low_at;
    longint address_edge;
    check_info();
    hold_rready = 1;

    // rst_n and the read are driven at falling edges of clk, so that each takes effect at the next rising edge
    @(posedge clk);
    if (bench::cycle % 2 != (odd_low ? 0 : 1))
      @(posedge clk);
    low_at = bench::cycle + 1;
    for (int k = 0; k <= length; k++) begin
      @(negedge clk);
      if (k == 0)
        rst_n <= 0;
      if (k == int'(odd_low))
        read_id = bench::post_read(bench::store_address(1, 0, 0), SLVERR, 1, 0);
      if (k == length)
        rst_n <= 1;
    end
    while (!rst_n)
      @(posedge clk);
    bench::after_core_reset(0);

    while ((bench::cycle < low_at + length + 12 || bench::rd_seen_at[read_id] < 0) && waited < 200) begin
      @(posedge aclk);
      waited++;
    end
    if (bench::rd_seen_at[read_id] < 0)
      bench::fail("no read response while RREADY is held low");
    hold_rready = 0;
    wait_read(read_id);

    address_edge = bench::last_address_edge(core_low_edge);
    if (core_low_edge != low_at || core_high_edge != low_at + length)
      bench::fail($sformatf("bench error: rst_n low from cycle %0d to %0d, meant %0d to %0d",
                            core_low_edge, core_high_edge, low_at, low_at + length));
    else if (bench::rd_accepted_at[read_id] != address_edge)
      bench::fail($sformatf("case not reached: read address taken at cycle %0d, not at cycle %0d, the last edge that the reset at cycle %0d allows",
                            bench::rd_accepted_at[read_id], address_edge, core_low_edge));
    else
      $display("rst_n low for %0d clocks from cycle %0d: read taken at cycle %0d, response %0d data %08h at cycle %0d, RREADY from cycle %0d",
               length, core_low_edge, bench::rd_accepted_at[read_id], bench::rd_resp[read_id], bench::rd_data[read_id],
               bench::rd_seen_at[read_id], low_at + length + 12);
  endtask

  // A set store read and word write whose valid first rises at the aclk edge after the last
  // address edge of a short core reset. Both addresses wait for the return edge and are taken
  // there, and both are then ordinary accesses to the idle bank.
  task automatic access_after_last_address_edge(int length, bit odd_low);
    int read_id;
    int write_id;
    int word;
    longint low_at;
    longint high_at;
    longint address_edge;
    longint return_edge;
    logic [31:0] data;
    wait_axi();
    if (bench::active_bank != 0 || !bench::words_known[1][1][0])
      bench::fail("bench error: the read after the last address edge needs bank 1 idle and set 1 known");
    word = bench::random_range(0, 3);
    data = bench::random32();

    // rst_n and the posts change at falling edges of clk, and a post is presented at the next aclk edge
    @(posedge clk);
    if (bench::cycle % 2 != (odd_low ? 0 : 1))
      @(posedge clk);
    low_at = bench::cycle + 1;
    high_at = low_at + length;
    address_edge = bench::last_address_edge(low_at);
    if (length == 1 && high_at % 2 == 0)
      return_edge = high_at + 6;
    else
      return_edge = high_at + 4 + high_at % 2;
    for (longint edge_cycle = low_at; edge_cycle <= high_at || edge_cycle <= address_edge; edge_cycle++) begin
      @(negedge clk);
      if (edge_cycle == low_at)
        rst_n <= 0;
      if (edge_cycle == address_edge) begin
        read_id = bench::post_read(bench::store_address(1, 0, 0), OKAY, 1, bench::shadow[1][1][0]);
        write_id = bench::store_write(15, 1, word, data);
      end
      if (edge_cycle == high_at)
        rst_n <= 1;
    end
    while (!rst_n)
      @(posedge clk);
    bench::after_core_reset(0);
    wait_read(read_id);
    wait_write(write_id);

    if (core_low_edge != low_at || core_high_edge != high_at)
      bench::fail($sformatf("bench error: rst_n low from cycle %0d to %0d, meant %0d to %0d",
                            core_low_edge, core_high_edge, low_at, high_at));
    if (bench::rd_accepted_at[read_id] != return_edge)
      bench::fail($sformatf("read presented from cycle %0d taken at cycle %0d, expected at the return edge %0d of the core reset from cycle %0d to %0d",
                            address_edge + 2, bench::rd_accepted_at[read_id], return_edge, low_at, high_at));
    if (bench::wr_accepted_at[write_id] != return_edge)
      bench::fail($sformatf("write presented from cycle %0d taken at cycle %0d, expected at the return edge %0d of the core reset from cycle %0d to %0d",
                            address_edge + 2, bench::wr_accepted_at[write_id], return_edge, low_at, high_at));
    if (address_returned_for != low_at)
      bench::fail($sformatf("bench error: the address READY return of the core reset at cycle %0d was not judged", low_at));
    $display("rst_n low for %0d clocks from cycle %0d: read and write presented from cycle %0d, taken at cycles %0d and %0d, responses %0d and %0d",
             length, low_at, address_edge + 2, bench::rd_accepted_at[read_id], bench::wr_accepted_at[write_id],
             bench::rd_resp[read_id], bench::wr_resp[write_id]);
    read_check(bench::store_address(15, 1, word), OKAY, data);
  endtask

  task automatic test_core_reset();
    table_t t;
    int write_id;
    int read_id;
    int cut_reads = 0;
    int cut_writes = 0;
    watchdog_cycles = 40000;
    start();
    t = bench::workload_a(1.0);
    load_and_activate(1, t);
    bench::source_on = 1;
    wait_samples(80);

    // R3: a one-cycle reset on an odd clk edge with an activation and a read outstanding
    void'(bench::load_set(2, bench::workload_b(1.0)));
    wait_axi();
    write_id = bench::post_activate(2, 1, 0);
    read_id = bench::post_read(bench::store_address(2, 0, 0), ANY, 0, 0);
    pulse_on_accept(write_id, read_id);
    bench::after_core_reset(1);
    cut_writes += bench::reset_answer("ACTIVATE", bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id], bench::wr_resp[write_id], core_low_edge);
    cut_reads += bench::reset_answer("set store read", bench::rd_accepted_at[read_id], bench::rd_seen_at[read_id], bench::rd_resp[read_id], core_low_edge);
    check_info();
    check_status();
    wait_samples(40);

    // a lone read, a lone row write and a lone activation, each cut by a one-cycle reset
    read_id = bench::post_read(bench::store_address(1, 1, 2), ANY, 0, 0);
    pulse_on_accept(-1, read_id);
    bench::after_core_reset(0);
    cut_reads += bench::reset_answer("set store read", bench::rd_accepted_at[read_id], bench::rd_seen_at[read_id], bench::rd_resp[read_id], core_low_edge);
    for (int word = 0; word < 3; word++)
      void'(bench::post_write(bench::store_address(14, 0, word), 32'h0101_0101 * word, OKAY));
    wait_axi();
    write_id = bench::post_write(bench::store_address(14, 0, 3), 32'h0303_0303, ANY);
    pulse_on_accept(write_id, -1);
    bench::after_core_reset(0);
    cut_writes += bench::reset_answer("set store write", bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id], bench::wr_resp[write_id], core_low_edge);
    void'(bench::load_set(3, t));
    wait_axi();
    write_id = bench::post_activate(3, 1, 0);
    pulse_on_accept(write_id, -1);
    bench::after_core_reset(1);
    cut_writes += bench::reset_answer("ACTIVATE", bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id], bench::wr_resp[write_id], core_low_edge);
    if (cut_reads == 0 || cut_writes == 0)
      bench::fail("no read or no write was outstanding at a one-cycle reset");

    // one-cycle resets at each clock of a set store read and write being taken; bank 1 is idle throughout
    // An INFO read first leaves non-zero read data behind, which a refused read must not return.
    for (int phase = 0; phase < 6; phase++) begin
      check_info();
      @(posedge aclk);
      write_id = bench::post_write(bench::store_address(15, 0, phase % 3), 32'h0f0f_0000 + phase, ANY);
      read_id = bench::post_read(bench::store_address(1, 0, 0), ANY, 0, 0);
      clk_cycles(phase);
      rst_n <= 0;
      one_cycle_pulse = 1;
      wait_write(write_id);
      wait_read(read_id);
      bench::after_core_reset(0);
      $display("reset at phase %0d: write accepted at cycle %0d, response %0d; read accepted at cycle %0d, response %0d; reset at cycle %0d",
               phase, bench::wr_accepted_at[write_id], bench::wr_resp[write_id], bench::rd_accepted_at[read_id], bench::rd_resp[read_id], core_low_edge);
      if (bench::rd_resp[read_id] == OKAY && bench::rd_data[read_id] != bench::shadow[1][1][0])
        bench::fail($sformatf("set store read beside a reset: got %08h, expected %08h", bench::rd_data[read_id], bench::shadow[1][1][0]));
      if (bench::rd_resp[read_id] != OKAY && bench::rd_data[read_id] != 0)
        bench::fail($sformatf("set store read refused beside a reset returned %08h", bench::rd_data[read_id]));
      void'(bench::reset_answer("set store write", bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id], bench::wr_resp[write_id], core_low_edge));
      void'(bench::reset_answer("set store read", bench::rd_accepted_at[read_id], bench::rd_seen_at[read_id], bench::rd_resp[read_id], core_low_edge));
    end

    // reads taken at the last address edge of resets of one to three clocks, at both phases of
    // aclk, and a read and a write presented one aclk edge later, which wait for the return edge
    for (int length = 1; length <= 3; length++) begin
      read_at_last_address_edge(length, 0);
      read_at_last_address_edge(length, 1);
      access_after_last_address_edge(length, 0);
      access_after_last_address_edge(length, 1);
    end

    // R13: a live bus, and zero output until the next activation
    check_info();
    check_status();
    void'(bench::load_set(4, t));
    check_idle_set(4);
    wait_samples(60);
    activate(4, 1, 1);
    check_status();
    wait_samples(100);

    // a long reset in mid-traffic; a read waits, and transfers are on the bus in the first cycle after
    @(posedge clk);
    rst_n <= 0;
    clk_cycles(10);
    read_id = bench::post_read(INFO, OKAY, 0, 0);
    clk_cycles(20);
    for (int word = 0; word < 4; word++)
      void'(bench::post_write(bench::store_address(5, 0, word), 32'h0a0b_0c00 + word, OKAY));
    core_release = 1;
    while (!rst_n)
      @(posedge clk);
    bench::after_core_reset(0);
    wait_read(read_id);
    $display("long core reset from cycle %0d to %0d: waiting read accepted at cycle %0d", core_low_edge, core_high_edge, bench::rd_accepted_at[read_id]);
    if (bench::rd_accepted_at[read_id] < core_high_edge)
      bench::fail($sformatf("read accepted at cycle %0d, before the core reset ended at cycle %0d", bench::rd_accepted_at[read_id], core_high_edge));
    wait_axi();
    void'(bench::load_set(5, bench::workload_b(0.8)));
    check_idle_set(5);
    check_status();
    wait_samples(50);
    activate(5, 1, 1);
    wait_samples(100);

    // R12: a long reset right after an index change, then the first outputs after the restart
    void'(bench::load_set(6, t));
    activate(6, 1, 1);
    clk_cycles(7);
    core_reset(12);
    wait_samples(10);
    activate(6, 0, 1);
    wait_samples(100);
    check_status();

    // S6: rst_n after one swap makes bank 0 active again, and re-selecting the set reloads bank 0's copy
    core_reset(8);
    void'(bench::load_set(7, bench::workload_a(0.9)));
    activate(7, 1, 1);
    void'(bench::load_set(7, bench::workload_b(0.9)));
    wait_axi();
    wait_samples(30);
    core_reset(8);
    check_status();
    wait_samples(20);
    activate(7, 0, 1);
    check_status();
    check_idle_set(7);
    wait_samples(60);

    // S6: rst_n while a swap to bank 1 waits for the old copy abandons it, and bank 0 stays active
    void'(bench::load_set(8, bench::new_coefficients(bench::workload_a(0.6))));
    activate(8, 1, 1);
    void'(bench::load_set(8, bench::workload_b(1.1)));
    activate(8, 1, 1);
    void'(bench::load_set(8, bench::workload_a(1.2)));
    activate(8, 0, 1);
    write_id = bench::post_activate(8, 1, 0);
    while (bench::wr_state[write_id] == POSTED)
      @(posedge clk);
    clk_cycles(12);
    @(posedge clk);
    rst_n <= 0;
    clk_cycles(6);
    rst_n <= 1;
    wait_write(write_id);
    bench::after_core_reset(1);
    if (!bench::reset_answer("swap", bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id], bench::wr_resp[write_id], core_low_edge))
      bench::fail("bench error: the swap ended before rst_n");
    check_status();
    wait_samples(20);
    activate(8, 0, 1);
    check_status();
    check_idle_set(8);
    wait_samples(60);
    if (address_resets_judged != address_resets)
      bench::fail($sformatf("%0d core resets, only %0d judged for address READY", address_resets, address_resets_judged));
    finish_test();
  endtask

  task automatic test_axi_reset();
    table_t t;
    int activation_id;
    int swap_id;
    watchdog_cycles = 40000;
    start();
    t = bench::workload_b(1.0);
    load_and_activate(1, t);
    bench::source_on = 1;
    wait_samples(40);

    // a refused activation; aresetn clears the flag
    void'(bench::load_set(2, bench::illegal_set_of(t)));
    activate(2, 1, 0);
    check_status();

    // aresetn alone in mid-traffic; the stream is checked throughout
    for (int row = 0; row < SLOTS / 2; row++)
      for (int word = 0; word < 4; word++) begin
        void'(bench::store_write(11, row, word, bench::random32()));
        void'(bench::post_read(INFO, ANY, 0, 0));
      end
    aclk_cycles(6);
    @(posedge aclk);
    aresetn <= 0;
    aclk_cycles(10);

    // transfers on the bus in the first cycle after
    void'(bench::post_read(INFO, OKAY, 1, {8'd0, 8'(LATENCY), 8'(SETS), 8'(SLOTS)}));
    for (int word = 0; word < 4; word++)
      void'(bench::store_write(12, 0, word, 32'h5a5a_0000 + word));
    axi_release = 1;
    while (!aresetn)
      @(posedge aclk);
    wait_axi();
    read_check(bench::store_address(12, 0, 3), OKAY, 32'h5a5a_0003);
    read_check(bench::store_address(12, 0, 0), OKAY, 32'h5a5a_0000);
    check_status();
    void'(bench::load_set(11, bench::new_coefficients(t)));
    check_idle_set(11);
    wait_samples(40);
    activate(11, 1, 1);
    wait_samples(60);

    // An activation that has reached the core completes without its response. It follows a
    // reload, so it waits for the old copy, and set store transfers in the first cycle after
    // aresetn wait for it in turn.
    void'(bench::load_set(12, bench::workload_a(1.0)));
    activate(11, 0, 1);
    activation_id = bench::post_activate(12, 1, 0);
    while (bench::wr_state[activation_id] == POSTED)
      @(posedge aclk);
    if (bench::wr_state[activation_id] == DONE)
      bench::note("the activation completed before aresetn, so its lost response is not tested");
    @(posedge aclk);
    aresetn <= 0;
    aclk_cycles(2);
    for (int word = 0; word < 4; word++)
      void'(bench::store_write(13, 0, word, 32'h3c3c_0000 + word));
    void'(bench::post_read(bench::store_address(11, 0, 1), OKAY, 1, bench::shadow[1 - bench::active_bank][11][1]));
    axi_release = 1;
    while (!aresetn)
      @(posedge aclk);
    if (bench::write_open(activation_id))
      bench::fail("the activation is still outstanding after aresetn");
    wait_axi();
    $display("aresetn from cycle %0d to %0d cut the activation accepted at cycle %0d; the transfers behind it ended at cycle %0d",
             axi_low_edge, axi_high_edge, bench::wr_accepted_at[activation_id], bench::rd_seen_at[bench::rd_posted - 1]);
    check_status();
    read_check(bench::store_address(13, 0, 3), OKAY, 32'h3c3c_0003);
    read_check(bench::store_address(13, 0, 0), OKAY, 32'h3c3c_0000);
    wait_samples(100);
    check_status();
    check_ready_after_switch(activation_id);
    wait_samples(100);

    // S5: aresetn behind a swap that waits for the old copy, one that is loading, and a refused one
    axi_reset_behind_swap(4, bench::workload_a(0.8), 1, swap_id);
    wait_samples(40);
    check_ready_after_switch(swap_id);
    axi_reset_behind_swap(5, bench::new_coefficients(bench::workload_a(0.8)), 0, swap_id);
    wait_samples(40);
    check_ready_after_switch(swap_id);
    axi_reset_behind_swap(6, bench::illegal_set_of(bench::workload_b(0.7)), 0, swap_id);
    wait_samples(40);
    check_idle_set(4);
    check_idle_set(6);
    activate(4, 1, 1);
    check_idle_set(5);
    check_status();
    wait_samples(60);

    // aresetn clears ACTIVATE
    if (bench::activate_value == 0)
      bench::fail("bench error: ACTIVATE holds zero before aresetn");
    read_check(ACTIVATE, OKAY, bench::activate_value);
    axi_reset_pulse();
    read_check(ACTIVATE, OKAY, bench::activate_value);

    // READY after rst_n, long and one edge, ending on and off an aclk edge
    core_reset_ready(6, 1);
    wait_samples(10);
    core_reset_ready(7, 0);
    wait_samples(10);
    core_reset_ready(1, 0);
    wait_samples(10);
    core_reset_ready(1, 1);

    // aresetn after the core reset notice was taken; STATUS is not read in between
    aclk_cycles(8);
    axi_reset_pulse();
    check_status_known();

    // A one-edge rst_n inside aresetn keeps its notice pending, so CORE_RESET is set after it
    // and cleared by the first read.
    wait_axi();
    @(posedge aclk);
    aresetn <= 0;
    aclk_cycles(2);
    @(posedge clk);
    rst_n <= 0;
    clk_cycles(1);
    rst_n <= 1;
    bench::after_core_reset(0);
    aclk_cycles(3);
    aresetn <= 1;
    while (axi_in_reset)
      @(posedge aclk);
    $display("one-edge rst_n at cycle %0d inside aresetn from cycle %0d to %0d", core_low_edge, axi_low_edge, axi_high_edge);
    check_status_known();
    check_status_known();
    wait_samples(20);

    // rst_n from L to H - 1 around aresetn from La for one to four aclk edges, in mid-traffic
    for (int low_offset = -5; low_offset <= 0; low_offset++)
      for (int high_offset = low_offset + 1; high_offset <= 1; high_offset++)
        for (int axi_edges = 1; axi_edges <= 4; axi_edges++)
          notice_at_axi_reset(low_offset, high_offset, axi_edges);
    wait_samples(20);
    finish_test();
  endtask

  function automatic string from_axi_low(int offset);
    if (offset == 0)
      return "La";
    return $sformatf("La %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // rst_n is sampled low from L = La + low_offset to H - 1 = La + high_offset - 1, and aresetn from La
  // for axi_edges aclk edges. The notice reaches the AXI side at the first aclk edge from L + 2.
  // If that is before La, STATUS has shown it and aresetn clears it, unless the core reset is
  // still under way at La (H >= La). Otherwise CORE_RESET must read 1 once aresetn has ended.
  task automatic notice_at_axi_reset(int low_offset, int high_offset, int axi_edges);
    longint axi_low;
    longint low_edge;
    longint high_edge;
    longint axi_high;
    longint notice_edge;
    bit expected;
    int status_id;
    wait_axi();
    @(posedge aclk);

    // both resets change at falling edges of clk, so that each is sampled at the next rising edge
    axi_low = bench::cycle + 8;
    low_edge = axi_low + low_offset;
    high_edge = axi_low + high_offset;
    axi_high = axi_low + 2 * axi_edges;
    for (longint edge_cycle = bench::cycle + 1; edge_cycle <= axi_high || edge_cycle <= high_edge; edge_cycle++) begin
      @(negedge clk);
      if (edge_cycle == low_edge)
        rst_n <= 0;
      if (edge_cycle == high_edge)
        rst_n <= 1;
      if (edge_cycle == axi_low)
        aresetn <= 0;
      if (edge_cycle == axi_high)
        aresetn <= 1;
    end
    while (core_in_reset || axi_in_reset || bench::cycle <= axi_high)
      @(posedge clk);
    if (core_low_edge != low_edge || core_high_edge != high_edge || axi_low_edge != axi_low || axi_high_edge != axi_high)
      bench::fail($sformatf("bench error: rst_n seen from cycle %0d to %0d and aresetn from %0d to %0d, meant %0d to %0d and %0d to %0d",
                            core_low_edge, core_high_edge, axi_low_edge, axi_high_edge, low_edge, high_edge, axi_low, axi_high));
    bench::after_core_reset(0);

    notice_edge = low_edge + 2 + low_edge % 2;
    expected = high_edge >= axi_low || notice_edge >= axi_low;
    status_id = bench::post_read(STATUS, OKAY, 0, 0);
    wait_read(status_id);
    $display("L = %s, H = %s, aresetn low from La = cycle %0d for %0d aclk edges: STATUS %08h, CORE_RESET expected %0d",
             from_axi_low(low_offset), from_axi_low(high_offset), axi_low, axi_edges, bench::rd_data[status_id], expected);
    bench::reset_seen = expected;
    bench::reset_seen_known = 1;
    bench::check_status(status_id);
  endtask

  // aresetn for three aclk edges with the bus idle, until the bench has seen it end
  task automatic axi_reset_pulse();
    wait_axi();
    @(posedge aclk);
    aresetn <= 0;
    aclk_cycles(3);
    aresetn <= 1;
    while (axi_in_reset)
      @(posedge aclk);
  endtask

  task automatic check_status_known();
    if (!bench::reset_seen_known)
      bench::fail("bench error: the core reset flag is not known");
    check_status();
  endtask

  // rst_n with the bus idle, ending on or off an aclk edge. The address READY monitor judges both
  // outputs against the return edge, and must have done so for this reset.
  task automatic core_reset_ready(int cycles, bit high_on_aclk);
    longint low_edge;
    longint high_edge;
    longint expected;
    wait_axi();
    @(posedge clk);
    while ((bench::cycle + cycles) % 2 != (high_on_aclk ? 0 : 1))
      @(posedge clk);
    low_edge = bench::cycle;
    high_edge = low_edge + cycles;
    if (cycles == 1 && high_edge % 2 == 0)
      expected = high_edge + 6;
    else
      expected = high_edge + 4 + high_edge % 2;
    rst_n <= 0;
    clk_cycles(cycles);
    rst_n <= 1;
    bench::after_core_reset(0);
    while (bench::cycle <= expected)
      @(posedge clk);
    if (core_low_edge != low_edge || core_high_edge != high_edge)
      bench::fail($sformatf("bench error: rst_n seen from cycle %0d to %0d, meant from %0d to %0d",
                            core_low_edge, core_high_edge, low_edge, high_edge));
    if (address_returned_for != low_edge)
      bench::fail($sformatf("bench error: the address READY return of the core reset at cycle %0d was not judged", low_edge));
    $display("rst_n from cycle %0d to %0d: address READY judged back at cycle %0d", low_edge, high_edge, expected);
  endtask

  // After aresetn the READY outputs stay low until the core has no operation outstanding. An
  // activation cut by the reset ends when its table takes over, and at full rate the first sample
  // on the new table is accepted within a frame of that, so no READY may come earlier.
  task automatic check_ready_after_switch(int write_id);
    int activation = bench::wr_activation[write_id];
    longint switched_at;
    if (activation < 0)
      return;
    if (bench::source_rate != 100 || bench::source_period != 0)
      bench::fail("bench error: the READY check after aresetn needs a full-rate source");
    if (bench::branches.size() != 1 || !bench::branches[0].switched_cycle.exists(activation)) begin
      bench::fail($sformatf("bench error: activation %0d cut by aresetn has no known switch", activation));
      return;
    end
    switched_at = bench::branches[0].switched_cycle[activation];
    $display("aresetn ended at cycle %0d, first READY at cycle %0d, activation %0d switched at the sample of cycle %0d",
             axi_high_edge, ready_after_axi_reset, activation, switched_at);
    if (switched_at < axi_high_edge)
      bench::note("the activation ended before aresetn did, so the READY hold is not tested");
    else if (ready_after_axi_reset < 0 || ready_after_axi_reset < switched_at - FRAME)
      bench::fail($sformatf("a READY output rose at cycle %0d after aresetn, before the cut activation ended near cycle %0d",
                            ready_after_axi_reset, switched_at));
  endtask

  // A swap is cut by aresetn once the core has it. It completes, and READY stays low until it has,
  // so a STATUS read and a lone word write in the first cycle after aresetn see the new bank roles.
  // The word must read back once its response has come.
  task automatic axi_reset_behind_swap(int set_number, table_t t, bit after_reload, output int swap_id);
    int status_id;
    int write_id;
    int write_set;
    int word;
    logic [31:0] data;
    void'(bench::load_set(set_number, t));
    write_set = bench::active_set;
    if (!bench::active_set_usable(write_set))
      bench::fail($sformatf("bench error: active set %0d is not known", write_set));
    if (after_reload)
      activate(write_set, 0, 1);
    else
      wait_axi();
    swap_id = bench::post_activate(set_number, 1, 0);
    if (bench::refused)
      write_set = set_number;
    while (bench::wr_state[swap_id] == POSTED)
      @(posedge aclk);
    aresetn <= 0;
    aclk_cycles(1);
    status_id = bench::post_read(STATUS, OKAY, 0, 0);
    word = bench::random_range(0, 3);
    data = bench::with_new_coef(bench::idle_word(write_set, 1, word));
    write_id = bench::store_write(write_set, 1, word, data);
    axi_release = 1;
    while (!aresetn)
      @(posedge aclk);
    if (bench::wr_seen_at[swap_id] >= 0)
      bench::fail("bench error: the swap was answered before aresetn");
    wait_write(write_id);
    wait_read(status_id);
    $display("swap of set %0d accepted at cycle %0d, aresetn from cycle %0d to %0d; STATUS accepted at cycle %0d, word write at cycle %0d, answered at cycle %0d",
             set_number, bench::wr_accepted_at[swap_id], axi_low_edge, axi_high_edge, bench::rd_accepted_at[status_id],
             bench::wr_accepted_at[write_id], bench::wr_seen_at[write_id]);
    bench::check_status(status_id);
    read_check(bench::store_address(write_set, 1, word), OKAY, data);
    check_idle_set(write_set);
  endtask

  // Every line position (slot, bank and row) at every level that fits, decoded into both table
  // copies, each table entered with a history restart at a varying clock of the frame.
  task automatic test_lines();
    table_t t;
    int tables = 0;
    int set_number = 0;
    watchdog_cycles = 120000;
    start();
    bench::special_every = 3;
    bench::source_on = 1;
    for (int slot = 1; slot < SLOTS; slot++)
      for (int earlier_lines = 0; earlier_lines < slot; earlier_lines++)
        for (int level = 0; level <= 4 && level + earlier_lines < slot; level++) begin
          t = bench::line_table(slot, earlier_lines, level, 1 + tables % 3);
          clk_cycles(bench::random_range(0, 11));
          set_number = (set_number + 1) % SETS;
          load_and_activate(set_number, t);
          wait_samples(12);
          for (int repeat_count = 0; repeat_count < 1 + tables % 2; repeat_count++) begin
            t = bench::new_coefficients(t);
            set_number = (set_number + 1) % SETS;
            load_and_activate(set_number, t);
            wait_samples(8);
          end
          tables++;
        end
    $display("lines: %0d tables", tables);
    finish_test();
  endtask

  // S4: rst_n ends at each of the six phases of a source that presents one sample a frame at a
  // fixed phase, starting after the reset. Every output must come LATENCY clocks after TVALID first
  // rose. Group 0 starts the source as early as it can. In groups 1 to 4 an activation reaches
  // the core before the first sample, which comes a varying number of clocks after the AW and W
  // handshake, so that it falls before, beside and after the table switch. Group 5 starts the
  // source only after the response.
  task automatic test_reset_phase();
    table_t tables[3];
    int offsets[6] = '{0, 14, 14, 20, 20, 2};
    int reset_phase;
    int group;
    int grid;
    int set_number;
    int write_id;
    longint start_at;
    watchdog_cycles = 40000;
    start();
    tables[0] = bench::workload_a(1.0);
    tables[1] = bench::workload_b(0.8);
    tables[2] = with_entry('0, 1, 0.75, -0.25, 0, 0, 0);
    bench::source_period = FRAME;
    for (int round = 0; round < 6 * FRAME; round++) begin
      reset_phase = round % FRAME;
      group = round / FRAME;
      grid = group % 2 == 0 ? 0 : 3;
      bench::source_phase = grid;
      bench::source_rate = group == 3 ? 70 : 100;
      drain();

      // rst_n first seen high reset_phase clocks after an edge of the source's phase
      @(posedge clk);
      rst_n <= 0;
      clk_cycles(6);
      while (bench::cycle % FRAME != (grid + reset_phase) % FRAME)
        @(posedge clk);
      rst_n <= 1;
      bench::after_core_reset(0);
      start_at = bench::cycle + 2;
      if (group == 0) begin
        while ((start_at - grid) % FRAME != 0)
          start_at++;
        bench::source_from = start_at;
        bench::source_on = 1;
      end
      clk_cycles(2);
      if ((core_high_edge - grid) % FRAME != reset_phase)
        bench::fail($sformatf("bench error: rst_n ended at cycle %0d, not at phase %0d", core_high_edge, reset_phase));

      if (group > 0) begin
        set_number = 1 + round % 8;
        void'(bench::load_set(set_number, tables[round % 3]));
        wait_axi();
        write_id = bench::post_checked_activate(set_number, 1, 1);
        if (group == 5)
          wait_write(write_id);
        else
          while (bench::wr_state[write_id] == POSTED)
            @(posedge clk);
        start_at = bench::cycle + offsets[group];
        while ((start_at - grid) % FRAME != 0)
          start_at++;
        bench::source_from = start_at;
        bench::source_on = 1;
      end
      wait_samples(16);
      $display("reset phase %0d, group %0d: rst_n high at cycle %0d, TVALID from cycle %0d", reset_phase, group, core_high_edge, start_at);
    end
    drain();
    $display("%0d outputs checked from the first cycle of TVALID", bench::from_valid_checked);
    if (bench::from_valid_checked != bench::outputs_checked)
      bench::fail($sformatf("%0d outputs, %0d of them measured from TVALID", bench::outputs_checked, bench::from_valid_checked));
    finish_test();
  endtask

  // A source of one sample a frame at phase S keeps TVALID high through rst_n alone, in
  // mid-traffic. The sample that it holds is accepted at H + 2, counted from there. With
  // H + 2 = S + 6k every later output must follow its sample's first TVALID by LATENCY. In the
  // rounds with a non-zero wait, rst_n ends w = (H + 2 - S) mod 6 clocks after the source's
  // phase, and every later sample must wait w clocks more. Each round then activates a set from
  // bank 0, whose contents outlive the reset. In the last five rounds rst_n is low for one to
  // five edges from L, where L + 1 starts a frame (S + w of the round before), so the source
  // holds its sample at L + 1 and the core must take it at H + 2.
  task automatic test_reset_held_stream();
    int low_phases[17] = '{2, 5, 0, 3, 5, 1, 4, 5, 2, 0, 3, 5, 5, 1, 4, 2, 1};
    int lengths[17] = '{6, 8, 13, 6, 11, 9, 7, 20, 6, 6, 10, 7, 1, 2, 3, 4, 5};
    int waits[17] = '{0, 0, 0, 1, 0, 0, 2, 0, 3, 0, 5, 0, 2, 5, 3, 2, 2};
    int source_phase = 4;
    int set_number;
    int dropped_before;
    int held_before;
    int frame_starts_before;
    watchdog_cycles = 30000;
    start();

    // both banks hold sets 1 and 2, and bank 0 is active after every core reset
    void'(bench::load_set(1, bench::workload_a(1.0)));
    void'(bench::load_set(2, bench::workload_b(0.9)));
    activate(1, 1, 1);
    void'(bench::load_set(1, bench::workload_a(1.0)));
    void'(bench::load_set(2, bench::workload_b(0.9)));
    wait_axi();
    bench::source_period = FRAME;
    bench::source_phase = source_phase;
    bench::source_on = 1;
    wait_samples(12);

    foreach (low_phases[round]) begin
      dropped_before = bench::dropped;
      held_before = bench::held_through_reset;
      frame_starts_before = bench::frame_start_at_reset;

      // L at low_phases after the source's phase, H + 2 at waits after it, H at least lengths after L
      while (bench::cycle % FRAME != (source_phase + low_phases[round]) % FRAME)
        @(posedge clk);
      rst_n <= 0;
      clk_cycles(lengths[round]);
      while ((bench::cycle + 2 - source_phase) % FRAME != waits[round])
        @(posedge clk);
      bench::source_wait = waits[round];
      rst_n <= 1;
      bench::after_core_reset(0);
      clk_cycles(2);
      if ((core_low_edge - source_phase) % FRAME != low_phases[round] || (core_high_edge + 2 - source_phase) % FRAME != waits[round])
        bench::fail($sformatf("bench error: rst_n low at cycle %0d and high at cycle %0d, not at phases %0d and %0d",
                              core_low_edge, core_high_edge, low_phases[round], waits[round]));

      set_number = 1 + round % 2;
      activate(set_number, 0, 1);
      wait_samples(10);
      $display("round %0d: rst_n low at cycle %0d, high at cycle %0d, source phase %0d, wait %0d, %0d results lost in flight",
               round, core_low_edge, core_high_edge, source_phase, waits[round], bench::dropped - dropped_before);
      if (bench::held_through_reset != held_before + 1)
        bench::fail($sformatf("round %0d: %0d samples held through rst_n, expected 1", round, bench::held_through_reset - held_before));
      if (bench::dropped == dropped_before)
        bench::fail($sformatf("round %0d: no result was in flight at rst_n", round));
      if (lengths[round] < FRAME) begin
        if (core_high_edge - core_low_edge != lengths[round])
          bench::fail($sformatf("bench error: round %0d: rst_n low for %0d edges, meant %0d", round, core_high_edge - core_low_edge, lengths[round]));
        if (bench::frame_start_at_reset != frame_starts_before + 1)
          bench::fail($sformatf("bench error: round %0d: L + 1 at cycle %0d is not a frame start with TVALID high", round, core_low_edge + 1));
      end
    end
    drain();
    $display("%0d outputs checked from the first cycle of TVALID, %0d samples held through rst_n, %0d of them presented at a frame start at L + 1",
             bench::from_valid_checked, bench::held_through_reset, bench::frame_start_at_reset);
    if (bench::discarded_at_reset != 0)
      bench::fail($sformatf("%0d samples handshaken at L + 1", bench::discarded_at_reset));
    if (bench::from_valid_checked != bench::outputs_checked)
      bench::fail($sformatf("%0d outputs, %0d of them measured from TVALID", bench::outputs_checked, bench::from_valid_checked));
    finish_test();
  endtask

  // History restarts at full rate, with the first new sample in each of the six sample contexts
  // and each layout following the other two. The first samples after each restart need their
  // delay values.
  task automatic test_restarts();
    table_t t;
    int set_number = 0;
    int next;
    watchdog_cycles = 40000;
    start();
    bench::special_every = 4;
    bench::source_on = 1;
    wait_samples(8);
    for (int phase = 0; phase < FRAME; phase++)
      for (int kind = 0; kind < 3; kind++) begin
        t = bench::restart_table(kind, 1 + (phase + kind) % 2);
        set_number = (set_number + 1) % SETS;
        void'(bench::load_set(set_number, t));
        wait_axi();
        while (bench::accepted % FRAME != phase)
          @(posedge clk);
        activate(set_number, 1, 1);
        wait_samples(12);
      end

    // Back to back restarts from the active bank, so that the samples in flight at each one are
    // only a few samples past the restart before it and still need their later delay values.
    for (int k = 0; k < 6; k++)
      void'(bench::load_set(1 + k, bench::restart_table(k % 3, 1 + k / 3)));
    activate(1, 1, 1);
    set_number = 1;
    for (int round = 0; round < 36; round++) begin
      next = 1 + set_number % 6;
      wait_samples(round % 12);
      activate(next, 0, 1);
      set_number = next;
    end
    wait_samples(20);
    finish_test();
  endtask

  task automatic test_bubbles();
    table_t t;
    table_t next;
    int set_number;
    watchdog_cycles = 80000;
    axi_random = 1;
    start();
    t = bench::random_table();
    load_and_activate(1, t);
    bench::source_on = 1;
    for (int round = 0; round < 14; round++) begin
      bench::source_rate = bench::random_range(0, 3) == 0 ? 100 : bench::random_range(3, 40);
      wait_samples(bench::random_range(40, 160));
      set_number = bench::random_range(0, SETS - 1);
      case (bench::random_range(0, 5))
        0, 1: next = bench::new_coefficients(t);
        2, 3: next = bench::random_table();
        4: next = bench::illegal_set_of(bench::random_table());
        default: next = t;
      endcase
      if (bench::random_range(0, 3) == 0 && bench::active_set_usable(set_number)) begin
        next = bench::shadow_table(bench::active_bank, set_number);
        activate(set_number, 0, 1);
      end else begin
        void'(bench::load_set(set_number, next));
        activate(set_number, 1, table_legal(next));
      end
      if (table_legal(next))
        t = next;
      if (bench::random_range(0, 2) == 0)
        check_status();
    end
    wait_samples(50);
    finish_test();
  endtask

  initial begin
    string test_name = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench::seed_random(seed);
    bench::start_branches();
    bench::clear_shadow();
    $display("test %s, seed %0d, period %0.3f ns, SLOTS %0d", test_name, seed, period_ns, SLOTS);
    case (test_name)
      "workload": test_workload();
      "model": test_model();
      "tables": test_tables();
      "activate": test_activate();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "bubbles": test_bubbles();
      "reset_phase": test_reset_phase();
      "reset_held_stream": test_reset_held_stream();
      "lines": test_lines();
      "restarts": test_restarts();
      default: begin
        bench::fail({"unknown test ", test_name});
        bench::finish_now();
      end
    endcase
  end

endmodule
