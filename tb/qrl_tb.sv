// Self-checking testbench of qrl_top, one scenario per +test run
module qrl_tb;

  import qrl_model_pkg::*;

  typedef struct {
    logic [63:0] word;
    int gap;
    int min_latency;
    int max_latency;
    int exact_latency;
  } offer_t;

  typedef struct {
    logic [63:0] word;
    longint accepted;
    longint blocked;
    int min_latency;
    int max_latency;
    int exact_latency;
  } descriptor_t;

  typedef struct {
    logic [63:0] word;
    longint accepted;
    longint blocked;
    answer_t expected;
    int epoch;
    int waiting_on_qp;
  } request_t;

  typedef struct {
    longint cycle;
    longint amount;
    longint over;
  } delivery_t;

  typedef struct {
    longint due;
    logic [575:0] data;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_in_valid = 1'b0;
  logic [63:0] desc_in_data = '0;
  logic desc_in_ready;
  logic desc_out_valid;
  logic [63:0] desc_out_data;
  logic desc_out_ready = 1'b0;
  logic pass_in_valid = 1'b0;
  logic [575:0] pass_in_data = '0;
  logic pass_out_valid;
  logic [575:0] pass_out_data;
  logic [7:0] scan_out;

  qrl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_in_ready  (desc_in_ready),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .desc_out_ready (desc_out_ready),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  real period_ns = 1.1198;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Bench state
  qrl_model model = new();
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;
  bit armed = 0;

  offer_t offers[$];
  offer_t presented;
  bit presenting = 0;
  bit probe_in_reset = 0;
  descriptor_t expected_by_qp[QP_COUNT][$];
  request_t requests[int];
  logic [63:0] answers[int];
  longint accept_cycle_of[int];
  int qp_of_handle[int];
  longint request_cycle_of[int];
  longint deliver_cycle_of[int];
  longint answer_cycle_of[int];
  int next_handle = 1;
  int next_tag = 1;
  int outstanding = 0;
  longint accepted_descriptors = 0;
  longint delivered_descriptors = 0;
  longint delivered_by_slice[SLICE_COUNT];
  int default_max_latency = 0;

  int out_ready_mode = 0;
  int out_ready_percent = 100;
  longint blocked_cycles = 0;
  logic last_out_valid = 1'b0;
  logic last_out_ready = 1'b0;
  logic [63:0] last_out_data = '0;
  bit in_ready_fell = 0;
  longint in_ready_low_cycles = 0;
  bit output_logging = 0;
  logic [63:0] output_words[$];
  longint output_cycles[$];

  bit pass_enable = 0;
  int pass_gap = 0;
  int pass_pattern = 0;
  longint pass_resume_cycle = 0;
  longint pass_beats_checked = 0;
  beat_t pass_expected[$];

  int reset_low_edges = 0;
  longint rise_cycle = 0;
  bit in_init = 0;
  longint init_end_cycle = 0;

  bit check_qp_rates = 0;
  bit check_tenant_rates = 0;
  longint rate_check_from = 0;
  delivery_t qp_history[QP_COUNT][$];
  delivery_t tenant_history[TENANT_COUNT][$];

  int epoch = 0;
  longint epoch_settled = 0;
  bit time_seen = 0;
  int time_seen_epoch = 0;
  longint time_seen_cycle = 0;
  int time_seen_now = 0;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (qp %0d tenant %0d length %0d handle %0d)", word, word_qp(word), word_tenant(word),
                     word_length(word), word_handle(word));
  endfunction

  function automatic logic [575:0] random_beat();
    logic [575:0] beat;
    for (int part = 0; part < 18; part++) begin
      beat[part*32 +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Scoreboard
  function automatic void flush_scoreboard();
    foreach (expected_by_qp[qp]) begin
      expected_by_qp[qp].delete();
      qp_history[qp].delete();
    end
    foreach (tenant_history[tenant]) begin
      tenant_history[tenant].delete();
    end
    requests.delete();
    pass_expected.delete();
    outstanding = 0;
    presenting = 0;
  endfunction

  function automatic void clear_histories();
    foreach (qp_history[qp]) begin
      qp_history[qp].delete();
    end
    foreach (tenant_history[tenant]) begin
      tenant_history[tenant].delete();
    end
  endfunction

  function automatic void accept_word(logic [63:0] word);
    if (!word[63]) begin
      descriptor_t record;
      record.word = word;
      record.accepted = cycle;
      record.blocked = blocked_cycles;
      record.min_latency = presenting ? presented.min_latency : 0;
      record.max_latency = presenting ? presented.max_latency : 0;
      record.exact_latency = presenting ? presented.exact_latency : 0;
      if (record.max_latency == 0) begin
        record.max_latency = default_max_latency;
      end
      expected_by_qp[word_qp(word)].push_back(record);
      accept_cycle_of[word_handle(word)] = cycle;
      qp_of_handle[word_handle(word)] = word_qp(word);
      outstanding++;
      accepted_descriptors++;
    end else begin
      request_t request;
      int tag;
      int old_prescaler;
      tag = word_tag(word);
      if (requests.exists(tag)) begin
        fail($sformatf("bench reused tag %0d", tag));
      end
      old_prescaler = model.prescaler;
      request.word = word;
      request.accepted = cycle;
      request.blocked = blocked_cycles;
      request.expected = model.answer(word);
      request.waiting_on_qp = request.expected.qp >= 0 ? expected_by_qp[request.expected.qp].size() : 0;
      if (word[59:57] == 3'd0 && word[62:60] == 3'd1 && !request.expected.refused) begin
        epoch++;
        epoch_settled = cycle + 2 * (old_prescaler > model.prescaler ? old_prescaler : model.prescaler) + 64;
        rate_check_from = epoch_settled;
        clear_histories();
      end
      request.epoch = epoch;
      requests[tag] = request;
      request_cycle_of[tag] = cycle;
    end
  endfunction

  function automatic bit window_holds(delivery_t history[$], longint rate, longint burst, longint prescaler,
                                      output longint worst_sum, output longint worst_bound, output longint worst_span);
    longint sum;
    longint over;
    longint span;
    longint ticks;
    longint bound;
    sum = 0;
    over = 0;
    for (int index = history.size() - 1; index >= 0; index--) begin
      sum += history[index].amount;
      if (history[index].over > over) begin
        over = history[index].over;
      end
      span = history[history.size() - 1].cycle - history[index].cycle;
      ticks = (span + prescaler - 1) / prescaler + 1;
      bound = burst * 128 + rate * ticks + over;
      if (sum > bound) begin
        worst_sum = sum;
        worst_bound = bound;
        worst_span = span;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void record_rate(logic [63:0] word, bit clean);
    int qp;
    int tenant;
    longint amount;
    delivery_t entry;
    longint sum;
    longint bound;
    longint span;
    qp = word_qp(word);
    tenant = word_tenant(word);
    amount = longint'(word_length(word)) * 8;
    entry.cycle = cycle;
    entry.amount = amount;

    if (!clean || cycle < rate_check_from) begin
      qp_history[qp].delete();
      tenant_history[tenant].delete();
      return;
    end

    if (check_qp_rates) begin
      entry.over = amount - cover_need(word_length(word), model.qp_burst(qp));
      qp_history[qp].push_back(entry);
      if (qp_history[qp].size() > 160) begin
        void'(qp_history[qp].pop_front());
      end
      if (!window_holds(qp_history[qp], model.qp_rate(qp), model.qp_burst(qp), model.prescaler, sum, bound, span)) begin
        fail($sformatf("qp %0d delivered %0d/8 bytes in %0d cycles, above burst + rate x window = %0d/8 (last %s)",
                       qp, sum, span, bound, describe(word)));
        qp_history[qp].delete();
      end
    end

    if (check_tenant_rates) begin
      entry.over = amount - cover_need(word_length(word), model.tenant_burst[tenant]);
      tenant_history[tenant].push_back(entry);
      if (tenant_history[tenant].size() > 160) begin
        void'(tenant_history[tenant].pop_front());
      end
      if (!window_holds(tenant_history[tenant], model.tenant_rate[tenant], model.tenant_burst[tenant], model.prescaler,
                        sum, bound, span)) begin
        fail($sformatf("tenant %0d delivered %0d/8 bytes in %0d cycles, above burst + rate x window = %0d/8 (last %s)",
                       tenant, sum, span, bound, describe(word)));
        tenant_history[tenant].delete();
      end
    end
  endfunction

  function automatic void deliver_descriptor(logic [63:0] word);
    int qp;
    int found;
    descriptor_t record;
    longint latency;
    bit clean;
    qp = word_qp(word);
    if (expected_by_qp[qp].size() == 0) begin
      fail($sformatf("descriptor delivered that is not outstanding (lost order, duplicate or changed): %s", describe(word)));
      return;
    end
    if (expected_by_qp[qp][0].word != word) begin
      found = -1;
      foreach (expected_by_qp[qp][index]) begin
        if (expected_by_qp[qp][index].word == word && found < 0) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("descriptor delivered that is not outstanding (duplicate or changed): %s, head of its qp is %s",
                       describe(word), describe(expected_by_qp[qp][0].word)));
        return;
      end
      fail($sformatf("qp %0d out of order: %s delivered ahead of %s", qp, describe(word),
                     describe(expected_by_qp[qp][0].word)));
      record = expected_by_qp[qp][found];
      expected_by_qp[qp].delete(found);
    end else begin
      record = expected_by_qp[qp].pop_front();
    end

    outstanding--;
    delivered_descriptors++;
    delivered_by_slice[qp % SLICE_COUNT]++;
    deliver_cycle_of[word_handle(word)] = cycle;
    latency = cycle - record.accepted;
    clean = blocked_cycles == record.blocked;
    if (record.exact_latency > 0 && clean && latency != record.exact_latency) begin
      fail($sformatf("latency %0d cycles, expected exactly %0d: %s", latency, record.exact_latency, describe(word)));
    end
    if (record.min_latency > 0 && latency < record.min_latency) begin
      fail($sformatf("released after %0d cycles, before its earliest cycle %0d: %s", latency, record.min_latency,
                     describe(word)));
    end
    if (record.max_latency > 0 && latency - (blocked_cycles - record.blocked) > record.max_latency) begin
      fail($sformatf("released after %0d cycles, later than its bound of %0d: %s", latency, record.max_latency,
                     describe(word)));
    end
    record_rate(word, clean);
  endfunction

  function automatic void check_time_answer(request_t request, logic [31:0] data);
    int now;
    longint span;
    longint low;
    longint high;
    longint delta;
    now = int'(data[27:16]);
    if (data[31:28] != 0) begin
      fail($sformatf("time base answer with bits 31:28 set: %h", data));
    end
    if (request.epoch == 0 && request.accepted - rise_cycle < 64 * 4000) begin
      if (now > (request.accepted - rise_cycle) / PRESCALER_DEFAULT + 2) begin
        fail($sformatf("now is %0d only %0d cycles after reset", now, request.accepted - rise_cycle));
      end
    end
    if (request.accepted < epoch_settled || request.epoch != epoch) begin
      return;
    end
    if (time_seen && time_seen_epoch == request.epoch) begin
      span = request.accepted - time_seen_cycle;
      low = span / model.prescaler - 1;
      high = (span + model.prescaler - 1) / model.prescaler + 1;
      delta = (now - time_seen_now + 4096) % 4096;
      if (span < 2048 * model.prescaler && (delta < low || delta > high)) begin
        fail($sformatf("now advanced by %0d ticks in %0d cycles at prescaler %0d", delta, span, model.prescaler));
      end
    end
    time_seen = 1;
    time_seen_epoch = request.epoch;
    time_seen_cycle = request.accepted;
    time_seen_now = now;
  endfunction

  function automatic void deliver_answer(logic [63:0] word);
    int tag;
    request_t request;
    answer_t expected;
    logic [31:0] data;
    longint tokens;
    tag = word_tag(word);
    if (!requests.exists(tag)) begin
      fail($sformatf("answer %h with tag %0d has no outstanding request", word, tag));
      return;
    end
    request = requests[tag];
    requests.delete(tag);
    answers[tag] = word;
    answer_cycle_of[tag] = cycle;
    expected = request.expected;
    data = word_data(word);

    if ((word & expected.mask) != (expected.word & expected.mask)) begin
      fail($sformatf("answer %h to request %h, expected %h under mask %h", word, request.word, expected.word,
                     expected.mask));
      return;
    end

    case (expected.check)
      CHECK_TIME: check_time_answer(request, data);
      CHECK_TENANT_TOKENS, CHECK_QP_TOKENS: begin
        int width;
        width = expected.check == CHECK_TENANT_TOKENS ? 27 : 18;
        tokens = sign_extend(data, width);
        if (!sign_extension_clean(data, width)) begin
          fail($sformatf("tokens answer %h is not sign-extended from %0d bits", data, width));
        end else if (tokens < expected.tokens_low || tokens > expected.tokens_high) begin
          fail($sformatf("tokens %0d outside [%0d, %0d] in answer %h", tokens, expected.tokens_low,
                         expected.tokens_high, word));
        end
      end
      CHECK_QP_SETTING: begin
        if (data[31:6] != 0 || data[4:0] != expected.word[18:14]) begin
          fail($sformatf("qp setting answer %h, expected profile %0d", word, expected.word[18:14]));
        end
        if (data[5] && request.waiting_on_qp == 0) begin
          fail($sformatf("qp %0d answered pending with no descriptor outstanding", expected.qp));
        end
      end
      default: ;
    endcase

    if (!expected.refused && expected.slice >= 0) begin
      for (int qp = expected.slice; qp < QP_COUNT; qp += SLICE_COUNT) begin
        foreach (expected_by_qp[qp][index]) begin
          if (expected_by_qp[qp][index].accepted < request.accepted) begin
            fail($sformatf("slice %0d answer tag %0d left ahead of earlier %s", expected.slice, tag,
                           describe(expected_by_qp[qp][index].word)));
            break;
          end
        end
      end
    end

    if (!expected.refused && request.word[62:60] == 3'd1) begin
      case (int'(request.word[59:57]))
        1: tenant_history[int'(request.word[53:46])].delete();
        2: qp_history[int'(request.word[56:46])].delete();
        3: clear_histories();
        default: ;
      endcase
    end
  endfunction

  function automatic void check_liveness();
    longint waited;
    int shown;
    shown = 0;
    foreach (expected_by_qp[qp]) begin
      if (expected_by_qp[qp].size() > 0 && shown < 3) begin
        descriptor_t head;
        head = expected_by_qp[qp][0];
        waited = cycle - head.accepted - (blocked_cycles - head.blocked);
        if (head.max_latency > 0 && waited > head.max_latency) begin
          fail($sformatf("not released within %0d cycles (waited %0d): %s", head.max_latency, waited,
                         describe(head.word)));
          expected_by_qp[qp][0].max_latency = 0;
          shown++;
        end
      end
    end
  endfunction

  // Ports, once a cycle
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $finish;
    end

    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 5) begin
        flush_scoreboard();
        armed = 1;
      end
      if (reset_low_edges >= 5) begin
        if (desc_in_ready) fail("desc_in_ready high in reset");
        if (desc_out_valid) fail("desc_out_valid high in reset");
        if (pass_out_valid) fail("pass_out_valid high in reset");
      end
    end else begin
      if (reset_low_edges > 0) begin
        rise_cycle = cycle;
        in_init = 1;
        reset_low_edges = 0;
        pass_resume_cycle = cycle + 1;
      end
      if (in_init && desc_in_ready) begin
        in_init = 0;
        init_end_cycle = cycle;
        if (cycle - rise_cycle < 256 || cycle - rise_cycle > 600) begin
          fail($sformatf("init took %0d cycles after reset, expected 256 to 600", cycle - rise_cycle));
        end
      end
      if (in_init && desc_out_valid) begin
        fail("desc_out_valid high during init");
      end
    end

    if (armed && rst_n) begin
      if (desc_in_valid && desc_in_ready) begin
        accept_word(desc_in_data);
      end
      if (desc_in_valid && !desc_in_ready && !in_init) begin
        in_ready_fell = 1;
        in_ready_low_cycles++;
      end
      if (last_out_valid && !last_out_ready && reset_low_edges == 0 && (!desc_out_valid || desc_out_data != last_out_data)) begin
        fail($sformatf("desc_out word %h withdrawn or changed before it was taken", last_out_data));
      end
      if (desc_out_valid && desc_out_ready) begin
        if (desc_out_data[63]) begin
          deliver_answer(desc_out_data);
        end else begin
          deliver_descriptor(desc_out_data);
        end
        if (output_logging) begin
          output_words.push_back(desc_out_data);
          output_cycles.push_back(cycle);
        end
      end
      if (!desc_out_ready) begin
        blocked_cycles++;
      end
      if (cycle % 256 == 0) begin
        check_liveness();
      end
    end else if (armed && reset_low_edges < 5 && desc_out_valid && desc_out_ready) begin
      if (desc_out_data[63]) begin
        deliver_answer(desc_out_data);
      end else begin
        deliver_descriptor(desc_out_data);
      end
    end
    last_out_valid = desc_out_valid;
    last_out_ready = desc_out_ready;
    last_out_data = desc_out_data;

    // Passing bus
    if (armed && (rst_n || reset_low_edges < 5)) begin
      if (pass_expected.size() > 0 && pass_expected[0].due == cycle) begin
        if (!pass_out_valid) begin
          if (rst_n) fail($sformatf("pass beat due in this cycle is missing"));
        end else if (pass_out_data != pass_expected[0].data) begin
          fail("pass beat data changed");
        end
        pass_beats_checked++;
        void'(pass_expected.pop_front());
      end else if (pass_out_valid && rst_n) begin
        fail("pass_out_valid without a beat two cycles earlier");
      end
    end

    if (pass_enable && rst_n && cycle >= pass_resume_cycle) begin
      if (pass_gap == 0) begin
        beat_t beat;
        beat.due = cycle + 3;
        beat.data = random_beat();
        pass_in_valid <= 1'b1;
        pass_in_data <= beat.data;
        pass_expected.push_back(beat);
        pass_pattern = (pass_pattern + 1) % 10;
        pass_gap = pass_pattern;
      end else begin
        pass_in_valid <= 1'b0;
        pass_in_data <= random_beat();
        pass_gap--;
      end
    end else begin
      pass_in_valid <= 1'b0;
    end

    // Descriptor input
    if (!rst_n) begin
      presenting = 0;
      desc_in_valid <= probe_in_reset;
      desc_in_data <= make_descriptor(2047, 255, 1, 0);
    end else if (desc_in_valid && !presenting) begin
      desc_in_valid <= 1'b0;
    end else if (!desc_in_valid || desc_in_ready) begin
      if (offers.size() > 0 && offers[0].gap <= 0) begin
        presented = offers.pop_front();
        presenting = 1;
        desc_in_valid <= 1'b1;
        desc_in_data <= presented.word;
      end else begin
        presenting = 0;
        desc_in_valid <= 1'b0;
        desc_in_data <= {$urandom, $urandom};
        if (offers.size() > 0) begin
          offers[0].gap--;
        end
      end
    end

    // Descriptor output
    case (out_ready_mode)
      0: desc_out_ready <= 1'b1;
      1: desc_out_ready <= ($urandom_range(99) < out_ready_percent);
      default: desc_out_ready <= 1'b0;
    endcase
  end

  // Stimulus
  function automatic int send(int qp, int tenant, int length, int gap = 0, int min_latency = 0, int max_latency = 0,
                              int exact_latency = 0);
    offer_t offer;
    int handle;
    handle = next_handle;
    next_handle = next_handle % 1000000000 + 1;
    offer.word = make_descriptor(qp, tenant, length, handle);
    offer.gap = gap;
    offer.min_latency = min_latency;
    offer.max_latency = max_latency;
    offer.exact_latency = exact_latency;
    offers.push_back(offer);
    return handle;
  endfunction

  function automatic int request(int opcode, int target, int index, logic [31:0] data, int gap = 0);
    offer_t offer;
    int tag;
    tag = next_tag;
    next_tag = next_tag % 16383 + 1;
    offer.word = make_config(opcode, target, index, data, tag);
    offer.gap = gap;
    offer.min_latency = 0;
    offer.max_latency = 0;
    offer.exact_latency = 0;
    offers.push_back(offer);
    return tag;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_answer(int tag, int limit = 4000);
    int waited;
    waited = 0;
    while (!answers.exists(tag) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!answers.exists(tag)) begin
      fail($sformatf("no answer to request tag %0d within %0d cycles", tag, limit));
    end
  endtask

  task automatic drain(int limit, string what);
    int waited;
    int shown;
    waited = 0;
    while ((offers.size() > 0 || desc_in_valid || outstanding > 0 || requests.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d offers, %0d descriptors and %0d requests still outstanding after %0d cycles", what,
                     offers.size(), outstanding, requests.size(), limit));
      shown = 0;
      foreach (expected_by_qp[qp]) begin
        if (expected_by_qp[qp].size() > 0 && shown < 5) begin
          $display("  outstanding since cycle %0d: %s", expected_by_qp[qp][0].accepted,
                   describe(expected_by_qp[qp][0].word));
          shown++;
        end
      end
      foreach (requests[tag]) begin
        if (shown < 8) begin
          $display("  unanswered since cycle %0d: %h", requests[tag].accepted, requests[tag].word);
          shown++;
        end
      end
      flush_scoreboard();
      offers.delete();
    end
  endtask

  task automatic wait_offers(int limit);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || desc_in_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic configure(int target, int index, logic [31:0] data, bit refused = 0);
    int tag;
    tag = request(1, target, index, data);
    wait_answer(tag);
    if (answers.exists(tag) && (answers[tag][62:60] == 3'd7) != refused) begin
      fail($sformatf("write %h answered %h", make_config(1, target, index, data, tag), answers[tag]));
    end
  endtask

  task automatic set_prescaler(int prescaler);
    configure(0, 0, 32'(prescaler));
    cycles(160);
  endtask

  task automatic set_profile(int slice, int profile, int rate, int burst);
    configure(3, profile * 4 + slice, bucket_data(rate, burst));
  endtask

  task automatic set_tenant(int tenant, int rate, int burst);
    configure(1, tenant, bucket_data(rate, burst));
  endtask

  task automatic set_qp(int qp, int profile);
    configure(2, qp, 32'(profile));
  endtask

  function automatic longint read_tokens(int tag, int width);
    return answers.exists(tag) ? sign_extend(word_data(answers[tag]), width) : -1;
  endfunction

  function automatic int read_now(int tag);
    return answers.exists(tag) ? int'(word_data(answers[tag])[27:16]) : -1;
  endfunction

  task automatic apply_reset(int length, bit probe);
    @(negedge clk);
    pass_enable = 0;
    offers.delete();
    probe_in_reset = probe;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    probe_in_reset = 0;
    model.reset();
    epoch = 0;
    epoch_settled = 0;
    time_seen = 0;
    rate_check_from = 0;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while ((in_init || !rst_n) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (in_init) begin
      $display("BENCH FAIL cycle %0d: desc_in_ready never rose after reset", cycle);
      $finish;
    end
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Measured throughput between two accepted counts
  longint window_start_cycle;
  longint window_start_in;
  longint window_start_out;

  task automatic open_window(longint accepted_count);
    wait (accepted_descriptors >= accepted_count);
    window_start_cycle = cycle;
    window_start_in = accepted_descriptors;
    window_start_out = delivered_descriptors;
  endtask

  task automatic close_window(longint accepted_count, output longint in_per_kcycle, output longint out_per_kcycle);
    longint span;
    wait (accepted_descriptors >= accepted_count);
    span = cycle - window_start_cycle;
    in_per_kcycle = (accepted_descriptors - window_start_in) * 1000 / span;
    out_per_kcycle = (delivered_descriptors - window_start_out) * 1000 / span;
  endtask

  // Idle latency on one QP of each slice
  task automatic measure_idle_latency(output longint worst);
    int handle;
    worst = 0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      handle = send(1000 + slice, 100 + slice, 64 + slice, 0, 0, 0, 13);
      drain(400, "idle latency");
      if (deliver_cycle_of.exists(handle)) begin
        if (deliver_cycle_of[handle] - accept_cycle_of[handle] > worst) begin
          worst = deliver_cycle_of[handle] - accept_cycle_of[handle];
        end
      end else begin
        worst = 999;
      end
    end
  endtask

  task automatic test_workload();
    longint latency;
    longint in_rate;
    longint out_rate;
    int total;
    int qp;
    int tenant;
    int limit;
    int run;

    measure_idle_latency(latency);
    $display("FIGURE idle_latency_cycles %0d", latency);

    set_prescaler(16);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 1, 16384, 512);
    end
    for (int index = 0; index < 32; index++) begin
      set_qp(64 + index, 1);
    end
    check_qp_rates = 1;
    check_tenant_rates = 1;
    default_max_latency = 64;
    pass_enable = 1;

    total = 0;
    while (total < 19000) begin
      run = pick(16, 96);
      case ($urandom_range(2))
        0: begin
          for (int index = 0; index < run; index++) begin
            qp = pick(0, 127);
            void'(send(qp, pick(0, 31), pick(0, qp >= 64 && qp < 96 ? 120 : 240)));
          end
        end
        1: begin
          qp = pick(0, 127);
          tenant = pick(0, 31);
          limit = qp >= 64 && qp < 96 ? 120 : 240;
          for (int index = 0; index < run; index++) begin
            void'(send(qp, tenant, pick(0, limit)));
          end
        end
        default: begin
          tenant = pick(0, 31);
          for (int index = 0; index < run; index++) begin
            qp = pick(0, 127);
            void'(send(qp, tenant, pick(0, qp >= 64 && qp < 96 ? 120 : 240)));
          end
        end
      endcase
      total += run;
    end

    open_window(accepted_descriptors + 1000);
    close_window(window_start_in + 17000, in_rate, out_rate);
    $display("FIGURE in_per_kcycle %0d", in_rate);
    $display("FIGURE out_per_kcycle %0d", out_rate);
    drain(4000, "workload");

    // One QP for longer than a sweep period
    for (int index = 0; index < 17500; index++) begin
      void'(send(402, 41, 64));
    end
    open_window(accepted_descriptors + 200);
    close_window(window_start_in + 16500, in_rate, out_rate);
    $display("FIGURE single_qp_in_per_kcycle %0d", in_rate);
    $display("FIGURE single_qp_out_per_kcycle %0d", out_rate);
    if (in_rate < 1000 || out_rate < 1000) begin
      fail($sformatf("one QP for longer than a sweep period moved %0d in and %0d out per 1,000 cycles", in_rate, out_rate));
    end
    drain(2000, "single QP");

    // Arrivals at one a cycle on eight QPs of one state bank in turn keep that bank's ports busy, so the slice sweep
    // falls one refill behind at each tick. Once it owes 256 it takes its cycles ahead of the arrivals, and the stream
    // slows from then on. One tenant throughout lets the tenant sweep use the slots of the tenant bypass.
    begin
      int stream[$];
      int slowed;
      longint ticks;
      default_max_latency = 0;
      for (int index = 0; index < 5200; index++) begin
        stream.push_back(send(16 * (8 + index % 8) + 9, 42, 64));
      end
      drain(12000, "one state bank in turn");
      slowed = -1;
      foreach (stream[index]) begin
        if (slowed < 0 && deliver_cycle_of.exists(stream[index])
            && deliver_cycle_of[stream[index]] - accept_cycle_of[stream[index]] > 13) begin
          slowed = index;
        end
      end
      if (slowed < 0) begin
        fail("arrivals on one state bank for 5,200 cycles were never slowed by the slice sweep");
      end else begin
        ticks = (accept_cycle_of[stream[slowed]] - accept_cycle_of[stream[0]]) / model.prescaler;
        $display("FIGURE sweep_priority_ticks %0d", ticks);
        if (ticks < 240 || ticks > 264) begin
          fail($sformatf("arrivals on one state bank were first slowed %0d ticks into the stream, expected about 256",
                         ticks));
        end
      end
    end
  endtask

  // Mantissa 16 + variant, shifts 0 to 10 spread over the variants, bursts of about 40 ticks
  function automatic int profile_rate_of(int variant);
    return (16 + variant) << ((variant * 5) % 11);
  endfunction

  function automatic int profile_burst_of(int variant);
    int burst;
    burst = profile_rate_of(variant) * 40 / 128;
    return burst < 4 ? 4 : burst > 511 ? 511 : burst;
  endfunction

  // Idle latency, exact token arithmetic, fast-path decisions and hold computation
  task automatic test_latency();
    longint latency;
    int tags[5];
    int qp_tags[4];
    int tenant_tags[4];
    int wrap_tags[32];
    int pending_tags[SLICE_COUNT];
    int now_before;
    int now_after;
    longint tokens;

    default_max_latency = 4000;
    measure_idle_latency(latency);
    $display("FIGURE idle_latency_cycles %0d", latency);
    pass_enable = 1;
    measure_idle_latency(latency);

    // Exact arithmetic with the time base nearly frozen, on each state bank of slice 1 and both tenant banks
    set_profile(1, 2, 800, 40);
    for (int bank = 0; bank < 4; bank++) begin
      set_qp(1 + 4 * bank, 2);
      set_tenant(9 + bank, 2000, 600);
    end

    // On an odd tick a lost low bit of last shows as one more rate of refill
    now_before = 0;
    for (int attempt = 0; attempt < 6 && now_before % 2 == 0; attempt++) begin
      set_prescaler(16);
      cycles(pick(0, 15));
      set_prescaler(65535);
      tags[0] = request(0, 0, 0, 0);
      wait_answer(tags[0]);
      now_before = read_now(tags[0]);
    end
    if (now_before % 2 == 0) note("no odd tick found for the exact token check");

    for (int bank = 0; bank < 4; bank++) begin
      void'(send(1 + 4 * bank, 9 + bank, 300, 0, 0, 0, 13));
      void'(send(1 + 4 * bank, 9 + bank, 300, 0, 0, 20));
      qp_tags[bank] = request(2, 2, 1 + 4 * bank, 0);
      wait_answer(qp_tags[bank]);
    end

    for (int bank = 0; bank < 4; bank++) begin
      void'(send(1 + 4 * bank, 9 + bank, 100, 0, 40, 200000));
      tenant_tags[bank] = request(2, 1, 9 + bank, 0);
      wait_answer(tenant_tags[bank]);
    end

    // The slice's answer waits behind the pending descriptors until time moves again
    tags[3] = request(0, 2, 13, 0);
    tags[4] = request(0, 0, 0, 0);
    wait_answer(tags[4]);
    now_after = read_now(tags[4]);
    set_prescaler(16);
    wait_answer(tags[3]);

    if (now_before == now_after) begin
      for (int bank = 0; bank < 4; bank++) begin
        tokens = read_tokens(tenant_tags[bank], 27);
        if (tokens != 600 * 128 - 700 * 8) begin
          fail($sformatf("tenant %0d tokens %0d, expected %0d", 9 + bank, tokens, 600 * 128 - 700 * 8));
        end
        tokens = read_tokens(qp_tags[bank], 18);
        if (tokens != 40 * 128 - 600 * 8) begin
          fail($sformatf("qp %0d tokens %0d, expected %0d", 1 + 4 * bank, tokens, 40 * 128 - 600 * 8));
        end
      end
    end else begin
      note("a tick passed during the exact token check, so only the bounds were applied");
    end
    drain(400, "exact tokens");

    // A QP read behind a descriptor appended to that QP's list, with time frozen so that nothing is released, answers
    // pending on every slice
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 3, 127, 1);
      set_qp(40 + slice, 3);
    end
    set_prescaler(65535);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      void'(send(40 + slice, 67, 16, 0, 0, 40));
      void'(send(40 + slice, 67, 16));
      pending_tags[slice] = request(0, 2, 40 + slice, 0);
    end
    cycles(300);
    set_prescaler(16);
    drain(400, "pending read");
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      if (answers.exists(pending_tags[slice]) && !answers[pending_tags[slice]][19]) begin
        fail($sformatf("qp %0d read as not pending with a descriptor on its list and time frozen: answer %h", 40 + slice,
                       answers[pending_tags[slice]]));
      end
    end

    // Hold from the mantissa, rate 1023, 208 ticks where exact division gives 200
    set_tenant(63, 1023, 1);
    cycles(64);
    void'(send(301, 63, LENGTH_MAX, 0, 0, 40));
    void'(send(302, 63, 9208, 0, (207 - 1) * 16 + 1, (208 + 2) * 16 + 60));
    drain(5000, "hold computation");

    // Example of the specification, 64 B/tick and 1,000 bytes short
    set_tenant(64, 512, 1);
    cycles(64);
    void'(send(303, 64, 16, 0, 0, 40));
    void'(send(304, 64, 1000, 0, (15 - 1) * 16 + 1, (16 + 2) * 16 + 60));
    drain(5000, "hold computation");

    // Reinsert delay from the mantissa, 52 bytes short: rate 7 (m 7, s 0) waits 60 ticks, rate 200 (m 25, s 3) 3
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 4, 7, 4);
      set_profile(slice, 5, 200, 4);
      set_qp(24 + slice, 4);
      set_qp(28 + slice, 5);
    end
    cycles(64);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      void'(send(24 + slice, 65, 64, 0, 0, 40));
      void'(send(24 + slice, 65, 52, 0, (60 - 1) * 16 + 1, (60 + 2) * 16 + 60));
      void'(send(28 + slice, 65, 64, 0, 0, 40));
      void'(send(28 + slice, 65, 52, 0, (3 - 1) * 16 + 1, (3 + 2) * 16 + 60));
    end
    drain(2000, "reinsert delay");

    // Fifteen settings, each with its own shift from 0 to 10, taken in turns through profiles 1 and up of every slice:
    // a full bucket's shortfall waits about 40 ticks
    for (int first = 1; first < 16; first += PROFILE_COUNT - 1) begin
      int last;
      last = first + PROFILE_COUNT - 2 < 15 ? first + PROFILE_COUNT - 2 : 15;
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int variant = first; variant <= last; variant++) begin
          set_profile(slice, 1 + variant - first, profile_rate_of(variant), profile_burst_of(variant));
          set_qp(slice + 4 * (200 + variant), 1 + variant - first);
        end
      end
      cycles(64);
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int variant = first; variant <= last; variant++) begin
          int burst;
          int cover_ticks;
          int wait_ticks;
          burst = profile_burst_of(variant);
          cover_ticks = int'(exact_ticks(longint'(burst) * 128, profile_rate_of(variant)));
          wait_ticks = int'(ticks_for(longint'(burst) * 128, profile_rate_of(variant)));
          void'(send(slice + 4 * (200 + variant), 160 + 16 * slice + variant, burst * 16, 0, 0, 40));
          void'(send(slice + 4 * (200 + variant), 160 + 16 * slice + variant, burst * 16, 0, (cover_ticks - 1) * 16 + 1,
                     (wait_ticks + 2) * 16 + 60));
        end
      end
      drain(2000, "reinsert delay of every profile");
    end

    // Tokens across a wrap of now: 4,116 ticks after the charge only the sweep has filled the buckets
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 6, 64, 64);
    end
    for (int index = 0; index < 16; index++) begin
      set_qp(1024 + 4 * index + index % 4, 6);
      set_tenant(90 + index, 64, 64);
    end
    set_profile(3, 7, 1, 64);
    set_qp(35, 7);
    cycles(64);
    for (int index = 0; index < 16; index++) begin
      void'(send(1024 + 4 * index + index % 4, 90 + index, 1000, 0, 0, 40));
    end

    // Meanwhile 513 bytes short at rate 1 takes 4,104 ticks, longer than a delay can say, in visits 255 ticks apart
    void'(send(35, 66, 1024, 0, 0, 40));
    void'(send(35, 66, 513, 0, (4104 - 1) * 16 + 1, (4104 + 2) * 16 + 60));
    cycles(4116 * 16);
    for (int index = 0; index < 16; index++) begin
      wrap_tags[index] = request(2, 2, 1024 + 4 * index + index % 4, 0);
      wrap_tags[16 + index] = request(2, 1, 90 + index, 0);
    end
    drain(400, "tokens across a wrap");
    for (int index = 0; index < 16; index++) begin
      tokens = read_tokens(wrap_tags[index], 18);
      if (tokens != 64 * 128) begin
        fail($sformatf("qp %0d tokens %0d after a wrap of now, expected a full bucket of %0d", 1024 + 4 * index + index % 4,
                       tokens, 64 * 128));
      end
      tokens = read_tokens(wrap_tags[16 + index], 27);
      if (tokens != 64 * 128) begin
        fail($sformatf("tenant %0d tokens %0d after a wrap of now, expected a full bucket of %0d", 90 + index, tokens,
                       64 * 128));
      end
    end

    // Back-to-back arrivals on a QP whose rate is above its burst, from a debt of about four ticks of rate, on every
    // slice. Each arrival hands its tokens to the next, one rate later when a tick falls between them, so the first
    // read must still show the debt and the second, after the fourth tick, exactly the burst. The later rounds charge
    // 14,352 B, which leaves the tokens at exactly -7 x 2^14, a carry boundary that the longest descriptor misses.
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, PROFILE_COUNT - 1, RATE_DEFAULT, 1);
      set_qp(48 + slice, PROFILE_COUNT - 1);
    end
    set_prescaler(16);
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        int first;
        int early;
        int late;
        int length;
        longint bound;
        length = round == 0 ? LENGTH_MAX : 14352;
        first = send(48 + slice, 110 + 4 * round + slice, length, pick(0, 15));
        for (int index = 0; index < 20; index++) begin
          void'(send(48 + slice, 124 + slice, 0));
        end
        early = request(2, 2, 48 + slice, 0);
        for (int index = 0; index < 60; index++) begin
          void'(send(48 + slice, 124 + slice, 0));
        end
        late = request(2, 2, 48 + slice, 0);
        drain(2000, "arrivals across ticks at a rate above the burst");
        cycles(32);
        if (answers.exists(early) && accept_cycle_of.exists(first)) begin
          bound = 128 - longint'(length) * 8
                + longint'(RATE_DEFAULT) * ((request_cycle_of[early] - accept_cycle_of[first]) / 16 + 2);
          if (read_tokens(early, 18) > bound) begin
            fail($sformatf("qp %0d tokens %0d, %0d cycles after a charge of %0d bytes from a burst of 16 bytes, above %0d",
                           48 + slice, read_tokens(early, 18), request_cycle_of[early] - accept_cycle_of[first],
                           length, bound));
          end
        end
        if (answers.exists(late) && request_cycle_of[late] - accept_cycle_of[first] >= 4 * 16
            && read_tokens(late, 18) != 128) begin
          fail($sformatf("qp %0d tokens %0d after its debt was repaid, expected the burst of 128", 48 + slice,
                         read_tokens(late, 18)));
        end
      end
    end

    // The same across ticks on a full bucket of the default profile, which one more rate would take past the top of
    // the 18-bit tokens field. A held descriptor in front keeps the QP pending for 16 ticks, so every arrival behind it
    // is appended. Nothing is charged, so the tokens must read exactly full.
    set_tenant(108, 512, 1);
    cycles(64);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      int full;
      void'(send(56 + slice, 108, 1024));
      void'(send(52 + slice, 108, 0, 0, 0, 20 * 16 + 100));
      for (int index = 0; index < 40; index++) begin
        void'(send(52 + slice, 109, 0));
      end
      full = request(2, 2, 52 + slice, 0);
      drain(2000, "arrivals across ticks on a full bucket");
      if (answers.exists(full) && read_tokens(full, 18) != BURST_DEFAULT * 128) begin
        fail($sformatf("qp %0d tokens %0d with nothing charged, expected the full %0d", 52 + slice, read_tokens(full, 18),
                       BURST_DEFAULT * 128));
      end
      cycles(64);
    end

    // The first of two ops on one QP in consecutive cycles hands its tokens over one rate later when a tick falls
    // between them, capped at the burst. On the QP whose rate is above its burst the cap is all that keeps the read
    // at the burst. A held descriptor keeps the QP pending for two ticks, so the arrival is appended and nothing is
    // charged. Attempts 97 cycles apart put the tick at every point of the pair once.
    begin
      longint start;
      int reads[16];
      start = cycle + 16;
      for (int attempt = 0; attempt < 16; attempt++) begin
        while (cycle < start + attempt * 97) @(negedge clk);
        void'(send(56, 108, 144));
        void'(send(48, 108, 0, 0, 0, 10 * 16));
        void'(send(48, 109, 0));
        reads[attempt] = request(2, 2, 48, 0);
      end
      drain(2000, "reads behind an appended arrival");
      foreach (reads[attempt]) begin
        if (answers.exists(reads[attempt]) && read_tokens(reads[attempt], 18) != 128) begin
          fail($sformatf("qp 48 tokens %0d right behind an appended arrival in attempt %0d, expected the burst of 128",
                         read_tokens(reads[attempt], 18), attempt));
        end
      end
    end
  endtask

  // Configuration while descriptors flow
  task automatic test_config();
    int tenant;
    int qp;
    int profile;
    int slice;
    int rate;
    int burst;
    int choice;
    logic [31:0] refused_data[$];
    int refused_target[$];
    int refused_index[$];
    int refused_opcode[$];
    int first;
    int held;
    int tags[3];
    int span_times[4];
    int span_tags[16];

    default_max_latency = 4000;
    first = send(7, 3, LENGTH_MAX, 0, 0, 0, 13);
    drain(400, "first descriptor after reset");
    held = send(7, 3, 64, 0, 14);
    tags[0] = request(1, 3, 1 * 4 + 0, bucket_data(0, 10));
    tags[1] = request(1, 1, 5, bucket_data(0, 1023));
    tags[2] = request(1, 1, 5, bucket_data(32767, 0));
    drain(2000, "traffic before configuration");
    for (int index = 0; index < 3; index++) begin
      if (answers.exists(tags[index]) && answers[tags[index]][62:60] != 3'd7) begin
        fail($sformatf("write with a rate or burst of 0 was not refused: %h", answers[tags[index]]));
      end
    end

    tags[0] = request(2, 1, 200, 0);
    tags[1] = request(2, 2, 999, 0);
    drain(400, "full buckets");
    if (read_tokens(tags[0], 27) != BURST_DEFAULT * 128) fail($sformatf("idle tenant tokens %0d", read_tokens(tags[0], 27)));
    if (read_tokens(tags[1], 18) != BURST_DEFAULT * 128) fail($sformatf("idle qp tokens %0d", read_tokens(tags[1], 18)));

    configure(1, 61, bucket_data(8, 94), 1);
    configure(1, 60, bucket_data(1, 1007), 1);
    configure(1, 60, bucket_data(1, 1008), 0);

    set_prescaler(16);
    // Back to back, a descriptor may queue behind 255 words in the intake: 13 cycles, 2 through the FIFO,
    // one for each word ahead, and one grant to each other input of the merge.
    default_max_latency = 13 + 2 + 255 + 4;
    check_qp_rates = 1;
    pass_enable = 1;

    refused_opcode = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 6, 0, 1, 0, 2, 2};
    refused_target = '{1, 1, 1, 1, 3, 3, 2, 0, 0, 1, 2, 3, 1, 2, 4, 7, 1, 0, 3};
    refused_index  = '{40, 40, 41, 42, 1, PROFILE_COUNT * 4 + 2, 9, 0, 0, 43, 10, 5, 3, 4, 0, 0, 300, 0, 5};
    refused_data   = '{bucket_data(0, 600), bucket_data(20000, 0), bucket_data(8, 94), bucket_data(1, 1007),
                       bucket_data(0, 5), bucket_data(5000, 50), 32'(PROFILE_COUNT), 32'd15, 32'd0, 32'h0200_0000 | bucket_data(20000, 600),
                       32'd32, bucket_data(20000, 600) | 32'h8000_0000, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

    for (int step = 0; step < 2400; step++) begin
      choice = int'($urandom_range(99));
      if (choice < 82) begin
        void'(send(pick(0, 63), pick(0, 15), pick(0, 64)));
      end else if (choice < 85) begin
        tenant = pick(0, 15);
        void'(request(1, 1, tenant, bucket_data(pick(16384, 32767), pick(512, 1023))));
        void'(request(0, 1, tenant, 0));
      end else if (choice < 88) begin
        qp = pick(0, 63);
        void'(request(1, 2, qp, 32'(pick(0, PROFILE_COUNT - 1))));
        void'(request(0, 2, qp, 0));
      end else if (choice < 91) begin
        slice = pick(0, 3);
        profile = pick(1, PROFILE_COUNT - 1);
        void'(request(1, 3, profile * 4 + slice, bucket_data(pick(16384, 32767), pick(512, 1023))));
        void'(request(0, 3, profile * 4 + slice, 0));
      end else if (choice < 93) begin
        void'(request(0, 0, 0, 0));
        void'(request(2, pick(1, 2), pick(0, 63), 0));
      end else if (choice < 94) begin
        void'(request(1, 0, 0, 32'(pick(16, 40))));
        void'(request(0, 0, 0, 0));
      end else if (choice < 96) begin
        tenant = pick(200, 255);
        rate = pick(1, 40);
        burst = pick(1, 1023);
        void'(request(1, 1, tenant, bucket_data(rate, burst)));
        void'(request(0, 1, tenant, 0));
      end else begin
        int entry;
        entry = pick(0, refused_opcode.size() - 1);
        void'(request(refused_opcode[entry], refused_target[entry], refused_index[entry], refused_data[entry]));
      end
    end
    void'(request(1, 1, 202, bucket_data(1, 1008)));
    drain(8000, "configuration mid-traffic");
    set_prescaler(16);

    // A write is seen by descriptors after it and by none before it
    void'(send(70, 21, 4000, 0, 0, 40));
    void'(request(1, 1, 21, bucket_data(64, 1)));
    void'(send(71, 21, 200, 0, 0, 40));
    void'(send(72, 21, 64, 0, (30 - 1) * 16 + 1, (31 + 2) * 16 + 60));
    drain(2000, "write order");

    // A QP read held behind a pending descriptor of its slice, while later descriptors keep the slice busy in every
    // cycle for much longer: the descriptor is released once covered, and the answer follows it soon after
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 2, 64, 4);
      set_qp(400 + slice, 2);
    end
    cycles(64);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      int pending;
      int tag;
      void'(send(400 + slice, 20, 64, 0, 0, 40));
      pending = send(400 + slice, 20, 64, 0, (8 - 1) * 16 + 1, (8 + 2) * 16 + 60);
      tag = request(0, 2, 404 + slice, 0);
      for (int index = 0; index < 600; index++) begin
        void'(send(slice + 4 * (110 + index % 64), 22 + index % 8, 16));
      end
      drain(2000, "answer behind a stream");
      if (deliver_cycle_of.exists(pending) && answer_cycle_of.exists(tag) &&
          answer_cycle_of[tag] - deliver_cycle_of[pending] > 64) begin
        fail($sformatf("slice %0d answer left %0d cycles after the last earlier descriptor of its slice", slice,
                       answer_cycle_of[tag] - deliver_cycle_of[pending]));
      end
    end

    // Settings read back after the writes
    for (int index = 0; index < PROFILE_COUNT * SLICE_COUNT; index++) begin
      void'(request(0, 3, index, 0));
    end
    for (int index = 0; index < 16; index++) begin
      void'(request(0, 1, index, 0));
    end
    for (int index = 0; index < 64; index++) begin
      void'(request(0, 2, index, 0));
    end
    drain(2000, "settings read back");

    // Every bit of every profile read back both ways
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < PROFILE_COUNT * SLICE_COUNT; index++) begin
        void'(request(1, 3, index, pattern == 0 ? bucket_data('h2aaa, 'h2aa) : bucket_data('h5555, 'h155)));
        void'(request(0, 3, index, 0));
      end
      drain(2000, "profile bits read back");
    end

    // Answers of the top in every other cycle. With desc_out_ready low, eight words wait on each slice and the tenant
    // reads queue up behind them, each followed by a word for slice 0. Once desc_out_ready rises, every answer resets
    // the merge's turn to slice 0, so slice 0 takes each cycle between two answers and the other slices wait.
    out_ready_mode = 2;
    cycles(4);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int index = 0; index < 8; index++) begin
        void'(send(slice + 4 * (120 + index), 32 + slice, 16));
      end
    end
    for (int index = 0; index < 48; index++) begin
      void'(request(0, 1, 40 + index % 8, 0));
      void'(send(4 * (128 + index % 8), 36, 16));
    end
    wait_offers(400);
    cycles(40);
    output_words.delete();
    output_cycles.delete();
    output_logging = 1;
    out_ready_mode = 0;
    drain(1000, "answers every other cycle");
    output_logging = 0;
    begin
      int between;
      int to_slice0;
      int others;
      int waiting;
      int first_answer;
      int last_answer;
      first_answer = -1;
      last_answer = -1;
      foreach (output_words[index]) begin
        if (output_words[index][63]) begin
          if (first_answer < 0) first_answer = index;
          last_answer = index;
        end
      end
      between = 0;
      to_slice0 = 0;
      others = 0;
      waiting = 0;
      foreach (output_words[index]) begin
        if (!output_words[index][63] && word_qp(output_words[index]) % SLICE_COUNT != 0) begin
          if (index > first_answer && index < last_answer) others++;
          if (index > last_answer) waiting++;
        end
      end
      for (int index = 0; index + 2 < output_words.size(); index++) begin
        if (output_words[index][63] && !output_words[index + 1][63] && output_words[index + 2][63]
            && output_cycles[index + 2] == output_cycles[index] + 2) begin
          between++;
          if (word_qp(output_words[index + 1]) % SLICE_COUNT == 0) begin
            to_slice0++;
          end else if (between - to_slice0 == 1) begin
            fail($sformatf("cycle %0d between two answers of the top went to %s, not to slice 0", output_cycles[index + 1],
                           describe(output_words[index + 1])));
          end
        end
      end
      $display("FIGURE merge_cycles_between_answers %0d", between);
      $display("FIGURE merge_cycles_between_answers_to_slice0 %0d", to_slice0);
      $display("FIGURE merge_other_slices_during_answers %0d", others);
      $display("FIGURE merge_other_slices_after_answers %0d", waiting);
      if (between < 40 || waiting == 0) begin
        fail($sformatf("%0d cycles between answers of the top two cycles apart, with %0d words of slices 1 to 3 waiting behind them, expected about 45 with some waiting",
                       between, waiting));
      end
      if (to_slice0 != between) begin
        fail($sformatf("slice 0 took %0d of the %0d cycles between answers of the top two cycles apart", to_slice0, between));
      end
    end

    // A profile write refills none of its QPs. Sixteen QPs of slice 2 on one profile at 1 B a tick are charged 15 B
    // past a full bucket, and after 300 ticks the profile goes to 8 B a tick. The read that follows refills each over
    // its whole span at the new rate, about 2,400 B. The slice sweep refills 300 of the slice's 512 QP words in that
    // time, in QP order, and the QPs are 32 words apart, so it reaches at most ten of them, which are then credited
    // the old rate up to that refill. The buckets are filled first at the default rate, and a read of each puts that
    // fill into its word before the rate falls.
    set_profile(2, 6, RATE_DEFAULT, BURST_DEFAULT);
    for (int index = 0; index < 16; index++) begin
      set_qp(2 + 4 * (32 * index + 5), 6);
    end
    cycles(64);
    for (int index = 0; index < 16; index++) begin
      span_tags[index] = request(2, 2, 2 + 4 * (32 * index + 5), 0);
    end
    drain(400, "full buckets before a profile write");
    set_profile(2, 6, 8, BURST_DEFAULT);
    span_times[0] = request(0, 0, 0, 0);
    for (int index = 0; index < 16; index++) begin
      void'(send(2 + 4 * (32 * index + 5), 96 + index, LENGTH_MAX, 0, 0, 40));
    end
    drain(400, "charges before a profile write");
    span_times[1] = request(0, 0, 0, 0);
    wait_answer(span_times[1]);
    cycles(300 * model.prescaler - 40);
    set_profile(2, 6, 64, BURST_DEFAULT);
    span_times[2] = request(0, 0, 0, 0);
    for (int index = 0; index < 16; index++) begin
      span_tags[index] = request(2, 2, 2 + 4 * (32 * index + 5), 0);
    end
    drain(400, "reads after a profile write");
    span_times[3] = request(0, 0, 0, 0);
    wait_answer(span_times[3]);
    begin
      longint charged;
      longint shortest;
      longint longest;
      longint whole_low;
      longint whole_high;
      longint old_low;
      longint tokens;
      longint credit;
      int whole;
      charged = longint'(BURST_DEFAULT) * 128 - longint'(LENGTH_MAX) * 8;
      shortest = (read_now(span_times[2]) - read_now(span_times[1]) + 4095) % 4096;
      longest = (read_now(span_times[3]) - read_now(span_times[0]) + 4097) % 4096;
      whole_low = refill(charged, shortest, 64, BURST_DEFAULT);
      whole_high = refill(charged, longest, 64, BURST_DEFAULT);
      old_low = refill(charged, shortest, 8, BURST_DEFAULT);
      whole = 0;
      credit = 0;
      for (int index = 0; index < 16; index++) begin
        if (!answers.exists(span_tags[index])) continue;
        tokens = read_tokens(span_tags[index], 18);
        if (tokens >= whole_low) whole++;
        if ((tokens - charged) / 8 > credit) credit = (tokens - charged) / 8;
        if (tokens < old_low || tokens > whole_high) begin
          fail($sformatf("qp %0d tokens %0d, %0d to %0d ticks after a charge to %0d and a profile write from 1 to 8 B a tick, expected %0d to %0d",
                         2 + 4 * (32 * index + 5), tokens, shortest, longest, charged, old_low, whole_high));
        end
      end
      $display("FIGURE profile_write_span_ticks_min %0d", shortest);
      $display("FIGURE profile_write_span_ticks_max %0d", longest);
      $display("FIGURE profile_write_credit_bytes %0d", credit);
      $display("FIGURE profile_write_whole_span_qps %0d", whole);
      if (whole < 6) begin
        fail($sformatf("%0d of 16 qps credited the new rate over the whole span since their charge (%0d to %0d), expected 6 or more",
                       whole, whole_low, whole_high));
      end
    end
  endtask

  // Back-pressure on desc_out
  task automatic test_backpressure();
    set_prescaler(16);
    pass_enable = 1;
    default_max_latency = 4000;

    // Backlogs on every slice that fall due while desc_out_ready is low: the visitor must wait for output room
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 1, 64, 8);
    end
    for (int qp = 512; qp < 544; qp++) begin
      set_qp(qp, 1);
    end
    cycles(64);
    for (int position = 0; position < 12; position++) begin
      for (int qp = 512; qp < 544; qp++) begin
        void'(send(qp, 32 + qp % 16, 64));
      end
    end
    wait_offers(2000);

    out_ready_mode = 2;
    in_ready_fell = 0;
    for (int index = 0; index < 1500; index++) begin
      void'(send(pick(0, 255), pick(0, 15), pick(0, 200)));
    end
    cycles(3000);
    if (!in_ready_fell) fail("desc_in_ready did not fall with desc_out_ready held low");
    out_ready_mode = 0;
    drain(6000, "long stall");

    out_ready_mode = 1;
    out_ready_percent = 35;
    for (int index = 0; index < 3000; index++) begin
      if (index % 200 < 40) begin
        void'(send(17, 5, pick(0, 128)));
      end else begin
        void'(send(pick(0, 255), pick(0, 15), pick(0, 200), $urandom_range(99) < 10 ? 1 : 0));
      end
      if (index % 300 == 0) begin
        void'(request(0, 2, pick(0, 255), 0));
        void'(request(0, 1, pick(0, 15), 0));
      end
    end
    for (int stretch = 0; stretch < 6; stretch++) begin
      cycles(400);
      out_ready_mode = 2;
      cycles(500);
      out_ready_mode = 1;
    end
    out_ready_mode = 0;
    drain(20000, "random back-pressure");
  endtask

  // Reset under a word offered in every cycle
  // rst_n passes the pin register, the spine register and each unit's leaf register, so the intake and the egress are
  // in reset from the fourth rising edge after rst_n falls. From that edge on neither port may move a word.
  task automatic reset_under_valid();
    logic in_valid[1:8];
    logic in_ready[1:8];
    logic out_valid[1:8];
    longint target;
    int waited;
    target = accepted_descriptors + 60;
    for (int index = 0; index < 400; index++) begin
      void'(send(pick(0, 2047), pick(0, 255), pick(0, 500)));
    end
    wait (accepted_descriptors >= target);

    // Both ports move a word at the last edge before rst_n falls
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(desc_in_valid && desc_in_ready && desc_out_valid && desc_out_ready) && waited < 2000);
    if (waited >= 2000) begin
      fail("no cycle with a word moving on both ports, so the reset under valid did not run");
      return;
    end

    // Each edge's port values, sampled in the cycle before it
    fork
      begin
        @(negedge rst_n);
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          in_valid[edge_number] = desc_in_valid;
          in_ready[edge_number] = desc_in_ready;
          out_valid[edge_number] = desc_out_valid;
          @(negedge clk);
        end
      end
    join_none
    apply_reset(8, 1);
    wait_init();

    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      if (!in_valid[edge_number]) begin
        fail($sformatf("desc_in_valid low at edge %0d after rst_n fell, the case lost its stimulus", edge_number));
      end
    end
    for (int edge_number = 4; edge_number <= 8; edge_number++) begin
      if (in_ready[edge_number]) begin
        fail($sformatf("desc_in_ready high at edge %0d after rst_n fell, with the intake in reset from edge 4",
                       edge_number));
      end
    end

    // A word that leaves at edge 4, as the egress is cleared, is delivered
    for (int edge_number = 5; edge_number <= 8; edge_number++) begin
      if (out_valid[edge_number]) begin
        fail($sformatf("desc_out_valid high at edge %0d after rst_n fell, with the egress cleared at edge 4",
                       edge_number));
      end
    end

    for (int index = 0; index < 40; index++) begin
      void'(send(pick(0, 2047), pick(0, 255), pick(0, 500)));
    end
    drain(1000, "traffic after a reset under valid");
  endtask

  // Reset mid-traffic, at minimum length, and the first cycle after init
  task automatic test_reset();
    int tags[6];
    int token_tags[QP_COUNT];
    int before_tags[128];
    int after_tags[128];
    int bank_charges[128];
    int first;
    set_prescaler(16);
    pass_enable = 1;
    default_max_latency = 2000;
    for (int index = 0; index < 1500; index++) begin
      void'(send(pick(0, 511), pick(0, 63), pick(0, 3000), $urandom_range(3)));
    end
    wait (accepted_descriptors >= 600);
    cycles(pick(0, 7));
    apply_reset(8, 1);

    first = send(11, 7, 100);
    tags[0] = request(0, 0, 0, 0);
    tags[1] = request(0, 1, 77, 0);
    tags[2] = request(0, 3, 5 * 4 + 2, 0);
    tags[3] = request(0, 2, 9, 0);
    tags[4] = request(2, 1, 77, 0);
    tags[5] = request(2, 2, 9, 0);
    wait_init();
    cycles(2);
    pass_enable = 1;
    drain(1000, "after reset");
    if (accept_cycle_of.exists(first) && accept_cycle_of[first] != init_end_cycle) begin
      fail($sformatf("first offer accepted in cycle %0d, init ended in cycle %0d", accept_cycle_of[first], init_end_cycle));
    end
    if (read_tokens(tags[4], 27) != BURST_DEFAULT * 128) fail("tenant tokens not full after reset");
    if (read_tokens(tags[5], 18) != BURST_DEFAULT * 128) fail("qp tokens not full after reset");

    // Charges that meet the sweep of slice 2. After reset the sweep refills one QP word a tick in QP order, so each
    // attempt charges the five QPs around the one due in its tick, and attempts 65 cycles apart meet the sweep at
    // every point of its refill. A refill that an arrival passes between its read and its write is dropped, so at a
    // rate of 1 every charge shows in the tokens.
    apply_reset(8, 0);
    wait_init();
    set_profile(2, 0, 1, BURST_DEFAULT);
    begin
      longint start;
      int charges[80];
      int due;
      foreach (charges[number]) charges[number] = 0;
      start = init_end_cycle + 4 * PRESCALER_DEFAULT;
      for (int attempt = 0; attempt < 64; attempt++) begin
        while (cycle < start + attempt * 65) @(negedge clk);
        due = int'((cycle - init_end_cycle) / PRESCALER_DEFAULT);
        for (int number = due - 2; number <= due + 2; number++) begin
          if (number >= 0 && number < 80) begin
            void'(send(4 * number + 2, 200 + number % 32, 1024));
            charges[number]++;
          end
        end
      end
      drain(2000, "charges beside the sweep");
      foreach (charges[number]) begin
        token_tags[number] = charges[number] > 0 ? request(2, 2, 4 * number + 2, 0) : 0;
      end
      drain(2000, "tokens after charges beside the sweep");
      foreach (charges[number]) begin
        longint expected;
        expected = longint'(BURST_DEFAULT) * 128 - longint'(charges[number]) * 1024 * 8;
        if (charges[number] > 0 && (read_tokens(token_tags[number], 18) < expected
                                    || read_tokens(token_tags[number], 18) > expected + 100)) begin
          fail($sformatf("qp %0d tokens %0d after %0d charges of 1,024 bytes beside the sweep at a rate of 1, expected %0d",
                         4 * number + 2, read_tokens(token_tags[number], 18), charges[number], expected));
        end
      end
    end

    // First appends after reset on two QPs of one slice in consecutive cycles
    apply_reset(8, 0);
    wait_init();

    // Exact tokens of every QP word after one charge each, with time frozen and the sweep at rest: a rate of 1 keeps
    // every full bucket of a fresh reset full, and each QP's length differs from its neighbours'
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 0, 1, BURST_DEFAULT);
    end
    set_prescaler(65535);
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      void'(send(qp, 224 + qp % 32, 16 * (1 + (qp / 4) % 16)));
    end
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      token_tags[qp] = request(2, 2, qp, 0);
    end
    drain(40000, "tokens of every QP");
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      if (read_tokens(token_tags[qp], 18) != BURST_DEFAULT * 128 - 128 * (1 + (qp / 4) % 16)) begin
        fail($sformatf("qp %0d tokens %0d after one charge of %0d bytes, expected %0d", qp, read_tokens(token_tags[qp], 18),
                       16 * (1 + (qp / 4) % 16), BURST_DEFAULT * 128 - 128 * (1 + (qp / 4) % 16)));
      end
    end

    // Bursts of arrivals on every QP of one state bank in turn keep that bank's write port busy in every cycle. The
    // gaps between them step from 1 to 58 cycles, so the bursts start at every phase of the sweep. A sweep write that
    // waits for the port while an arrival charges its QP must not undo the charge. At a rate of 1 the tokens read
    // afterwards are exact to within the ticks that passed.
    set_prescaler(16);
    for (int number = 0; number < 128; number++) begin
      before_tags[number] = request(2, 2, 16 * number, 0);
      bank_charges[number] = 0;
    end
    drain(2000, "tokens before the bursts");
    for (int burst = 0; burst < 20; burst++) begin
      for (int index = 0; index < 200; index++) begin
        int number;
        number = (burst * 37 + index) % 128;
        void'(send(16 * number, 224 + index % 32, 128, index == 0 ? 1 + 3 * burst : 0));
        bank_charges[number]++;
      end
    end
    drain(8000, "bursts on one state bank");
    for (int number = 0; number < 128; number++) begin
      after_tags[number] = request(2, 2, 16 * number, 0);
    end
    drain(2000, "tokens after the bursts");
    for (int number = 0; number < 128; number++) begin
      longint low;
      longint high;
      if (answers.exists(before_tags[number]) && answers.exists(after_tags[number])) begin
        low = read_tokens(before_tags[number], 18) - 1024 * bank_charges[number];
        high = low + (request_cycle_of[after_tags[number]] - request_cycle_of[before_tags[number]]) / 16 + 2;
        if (read_tokens(after_tags[number], 18) < low || read_tokens(after_tags[number], 18) > high) begin
          fail($sformatf("qp %0d tokens %0d after %0d charges of 128 bytes at rate 1, expected %0d to %0d", 16 * number,
                         read_tokens(after_tags[number], 18), bank_charges[number], low, high));
        end
      end
    end

    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 0, RATE_DEFAULT, BURST_DEFAULT);
    end
    set_prescaler(PRESCALER_DEFAULT);
    cycles(64);

    void'(send(8, 1, LENGTH_MAX));
    void'(send(12, 2, LENGTH_MAX));
    void'(send(8, 3, 64));
    void'(send(12, 4, 64));
    void'(send(8, 3, 0));
    void'(send(12, 4, 0));
    drain(2000, "first appends");

    // Reset with pass beats and descriptors in flight, longer than the minimum
    pass_enable = 1;
    for (int index = 0; index < 800; index++) begin
      void'(send(pick(0, 2047), pick(0, 255), pick(0, 500)));
    end
    cycles(pick(200, 300));
    apply_reset(20, 0);
    wait_init();
    cycles(2);
    pass_enable = 1;
    for (int index = 0; index < 400; index++) begin
      void'(send(pick(0, 2047), pick(0, 255), pick(0, 500)));
    end
    drain(4000, "after second reset");

    // A reset while QPs of every slice share wheel slots, then a whole turn of the wheel in which every new pending
    // descriptor must still be released in time
    set_prescaler(16);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 1, 8, 4);
    end
    for (int qp = 600; qp < 664; qp++) begin
      set_qp(qp, 1);
    end
    cycles(64);
    for (int qp = 600; qp < 664; qp++) begin
      void'(send(qp, 48 + qp % 8, 64));
      void'(send(qp, 48 + qp % 8, 64));
    end
    wait_offers(400);
    cycles(100);
    apply_reset(8, 0);
    wait_init();
    set_prescaler(16);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 0, 64, 4);
    end
    cycles(64);
    for (int round = 0; round < 18; round++) begin
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(slice + 4 * (300 + round), 56 + slice, 64));
        void'(send(slice + 4 * (300 + round), 56 + slice, 64, 0, (8 - 1) * 16 + 1, (8 + 2) * 16 + 60));
      end
      cycles(240);
    end
    drain(2000, "a turn of the wheel after a reset with shared slots");

    reset_under_valid();
  endtask

  // Appends around the visit that empties a list, on every slice
  // A 1,024 B descriptor leaves the QP's bucket (burst and rate 128 B) 896 B in debt, so the two 64 B descriptors
  // behind it are both released by the visit 8 ticks later, whichever tick they were charged in. Each round starts at
  // the tick phase of the round before and sends the next pair one cycle later than the last, so over 64 rounds the
  // pair reaches the slice in every cycle from well before that visit to well after it. Odd rounds make the first of
  // the pair short, and on a tenant in debt it is held, so its append writes a hold entry and then itself.
  task automatic sweep_tail_appends(int late_tenant, int odd_length);
    int anchor;
    int first_release[$];
    int length;
    longint start;
    anchor = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (anchor > 0 && deliver_cycle_of.exists(anchor)) begin
        start = deliver_cycle_of[anchor]
              + model.prescaler * ((cycle + 32 - deliver_cycle_of[anchor]) / model.prescaler + 1);
        while (cycle < start) @(negedge clk);
      end

      first_release.delete();
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(1920 + slice, 40 + slice, 1024));
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        first_release.push_back(send(1920 + slice, 40 + slice, 64, 0, 6 * model.prescaler));
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(1920 + slice, 40 + slice, 64, 0, 6 * model.prescaler));
      end
      length = offset % 2 == 0 ? 64 : odd_length;
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(1920 + slice, late_tenant + slice, length, slice == 0 ? 84 + offset : 0));
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(1920 + slice, 40 + slice, 64));
      end
      drain(600, "arrivals around the visit that empties a list");
      anchor = first_release[0];
    end
  endtask

  // Appends racing the visitor's read-ahead, on every slice
  // Six descriptors of length 0 wait behind a 1,024 B one, so the visit after the debt releases them back to back and
  // the visitor reads up to four entries ahead of the release. Four more arrive back to back on the same QP, the first
  // one cycle later in each round, so across the rounds their appends land on every cycle from before that visit to
  // after it. In odd rounds they are 16 B long on a tenant with a 16 B burst, so three of them are held and each
  // writes a hold entry and then itself. An append that writes an entry already read for a release must have that
  // release discarded and repeated. The retry shows at no port, so the scoreboard judges only order and content here,
  // and the branch report of the coverage check tells whether the case was reached.
  task automatic race_read_ahead();
    int anchor;
    int first_release;
    longint start;
    anchor = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (anchor > 0 && deliver_cycle_of.exists(anchor)) begin
        start = deliver_cycle_of[anchor]
              + model.prescaler * ((cycle + 32 - deliver_cycle_of[anchor]) / model.prescaler + 1);
        while (cycle < start) @(negedge clk);
      end

      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(send(1920 + slice, 40 + slice, 1024));
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int position = 0; position < 6; position++) begin
          if (slice == 0 && position == 0) begin
            first_release = send(1920 + slice, 40 + slice, 0, 0, 6 * model.prescaler);
          end else begin
            void'(send(1920 + slice, 40 + slice, 0, 0, 6 * model.prescaler));
          end
        end
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int position = 0; position < 4; position++) begin
          void'(send(1920 + slice, offset % 2 == 0 ? 40 + slice : 56 + slice, offset % 2 == 0 ? 0 : 16,
                     slice == 0 && position == 0 ? 60 + offset : 0));
        end
      end
      drain(800, "appends racing the read-ahead");
      anchor = first_release;
    end
  endtask

  // Cycle of a tick boundary at a prescaler of 16, from 17 time reads in a row
  task automatic tick_boundary(output longint boundary);
    int tags[17];
    foreach (tags[index]) begin
      tags[index] = request(0, 0, 0, 0);
    end
    drain(400, "time reads for the tick phase");
    boundary = -1;
    for (int index = 1; index < 17; index++) begin
      if (read_now(tags[index]) >= 0 && read_now(tags[index]) != read_now(tags[index - 1])) begin
        boundary = request_cycle_of[tags[index]];
      end
    end
    if (boundary < 0) begin
      fail("no tick boundary among 17 time reads on consecutive cycles");
    end
  endtask

  // Wheel inserts whose link writes wait while the visitor walks their slot
  // Every QP here is in state bank 1 of slice 1, whose profile 0 runs at 1 B a tick with a 16 B burst. Four QPs charged
  // 16 B early in tick t are covered again at t + 16, so second descriptors on them late in tick t + 15 put them in
  // slot t + 16 just before the visitor takes it, with three link writes. Two more QPs of the bank alternating with
  // length-0 descriptors keep the bank's write port busy and its read port free, so those link writes are still
  // queued while the visitor walks the slot. Each round moves the link queue's pointers on by three, and the second
  // descriptors come a cycle later in each of four rounds.
  task automatic wheel_links_queued();
    int fillers[2];
    int qps[4];
    int tags[17];
    longint boundary;
    longint start;
    set_prescaler(16);
    set_profile(1, 0, 8, 1);
    fillers[0] = 5 + 16 * 126;
    fillers[1] = 5 + 16 * 127;

    tick_boundary(boundary);
    if (boundary < 0) return;

    for (int round = 0; round < 4; round++) begin
      foreach (qps[index]) begin
        qps[index] = 5 + 16 * (4 * round + index);
      end
      while ((cycle - boundary) % 16 != 0) @(negedge clk);
      start = cycle;
      foreach (qps[index]) begin
        void'(send(qps[index], 160, 16));
      end

      // Second descriptors among the fillers
      while (cycle < start + 15 * 16 - 18 + round) @(negedge clk);
      for (int position = 0; position < 64; position++) begin
        if (position % 3 == 2 && position / 3 >= 2 && position / 3 < 6) begin
          void'(send(qps[position / 3 - 2], 161, 16, 0, 0, 192));
        end else begin
          void'(send(fillers[position % 2], 162, 0));
        end
      end

      // The slice answers only once every earlier descriptor of it has left
      tags[0] = request(0, 2, qps[0], 0);
      drain(2000, "inserts whose link writes wait");
      if (!answers.exists(tags[0])) begin
        return;
      end
    end
    set_profile(1, 0, RATE_DEFAULT, BURST_DEFAULT);
  endtask

  // A walk past a QP whose link write is done, while three later link writes wait
  // Slice 0's profile 2 runs at 1 B a tick with a 16 B burst, so a QP charged 16 B in tick t is covered again at t + 16
  // and a second descriptor puts it in that slot. QPs 904, 920 and 936 of bank 2 enter slot t + 16 in that order, so
  // the walk starts at 936, whose link write is made at once. In tick t + 15 QPs 900, 916 and 964 of bank 1 join
  // slot t + 17 behind 980, and fillers on two more QPs of bank 1 hold their three link writes in the queue while the
  // walk reads 936. Each round makes five link writes, so over four rounds the write of 936 stands at every place of
  // the queue. Nothing queued is for 936, so its walk never waits and its release leaves at the same point of its tick
  // in every round, give or take a sweep's slot.
  task automatic walk_past_written_links();
    int early[3];
    int late[4];
    int fillers[2];
    int walked[4];
    longint boundary;
    longint start;
    longint offset[4];
    longint earliest;
    longint latest;
    early = '{904, 920, 936};
    late = '{980, 900, 916, 964};
    fillers = '{932, 948};
    set_profile(0, 2, 8, 1);
    foreach (early[index]) set_qp(early[index], 2);
    foreach (late[index]) set_qp(late[index], 2);

    tick_boundary(boundary);
    if (boundary < 0) return;

    for (int round = 0; round < 4; round++) begin
      while ((cycle - boundary) % 16 != 0) @(negedge clk);
      start = cycle;
      foreach (early[index]) void'(send(early[index], 170, 16));
      cycles(16);
      foreach (late[index]) void'(send(late[index], 170, 16));
      while (cycle < start + 3 * 16) @(negedge clk);
      foreach (early[index]) begin
        if (index == 2) begin
          walked[round] = send(early[index], 171, 16);
        end else begin
          void'(send(early[index], 171, 16));
        end
      end
      while (cycle < start + 4 * 16) @(negedge clk);
      void'(send(late[0], 171, 16));

      // Link writes held behind the fillers
      while (cycle < start + 15 * 16 - 20) @(negedge clk);
      for (int position = 0; position < 80; position++) begin
        if (position >= 20 && position <= 24 && position % 2 == 0) begin
          void'(send(late[1 + (position - 20) / 2], 171, 16));
        end else begin
          void'(send(fillers[position % 2], 172, 0));
        end
      end
      drain(2000, "a walk past written link writes");
      if (!deliver_cycle_of.exists(walked[round])) return;
      offset[round] = deliver_cycle_of[walked[round]] - start;
      while (cycle < start + 40 * 16) @(negedge clk);
    end

    earliest = offset[0];
    latest = offset[0];
    foreach (offset[round]) begin
      $display("  walk past written links, round %0d: qp 936 released %0d cycles into the round", round, offset[round]);
      if (offset[round] < earliest) earliest = offset[round];
      if (offset[round] > latest) latest = offset[round];
    end
    if (latest - earliest > 4) begin
      fail($sformatf("qp 936 was released %0d to %0d cycles into its rounds, which differ only in the link queue's place",
                     earliest, latest));
    end
    set_profile(0, 2, RATE_DEFAULT, BURST_DEFAULT);
  endtask

  // Arrivals on a QP while the visitor drains it, and wheel traffic on one bank
  task automatic test_review();
    int qp;
    int bank_handles[$];
    longint lag;
    longint worst_lag;
    set_prescaler(16);
    set_tenant(30, 512, 1);
    pass_enable = 1;
    default_max_latency = 400;
    check_qp_rates = 1;
    for (int offset = 0; offset < 40; offset++) begin
      qp = 2 + 4 * (offset % 4) + 16 * (offset % 3);
      void'(send(3, 30, 144));
      void'(send(qp, 30, 0, 0, 0, (2 + 2) * 16 + 80));
      void'(send(qp, 31, 64));
      void'(send(qp, 31, 64));
      void'(send(qp, 31, 64));
      void'(send(qp, 31, 64, offset));
      void'(send(qp, 31, 64, offset % 3));
      void'(send(qp, 31, 32, (offset * 7) % 5));
      drain(1000, "arrivals during a visit");
      cycles(64);
    end

    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 5, 1024, 8);
      set_qp(1920 + slice, 5);
      set_tenant(48 + slice, 64, 1);
    end
    cycles(64);
    sweep_tail_appends(40, 0);
    sweep_tail_appends(48, 16);

    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_tenant(56 + slice, 64, 1);
    end
    race_read_ahead();

    set_profile(0, 1, 64, 4);
    for (int index = 1; index <= 32; index++) begin
      set_qp(16 * index, 1);
    end
    for (int index = 1; index <= 32; index++) begin
      for (int position = 0; position < 3; position++) begin
        bank_handles.push_back(send(16 * index, index % 8, 64, 0, position == 0 ? 0 : (8 * position - 1) * 16 - 4,
                                    (8 * position + 140) * 16));
      end
      void'(send(16 * (33 + index % 20), 8 + index % 8, pick(0, 200), 1, 0, 200));
    end
    for (int index = 0; index < 400; index++) begin
      void'(send(16 * (33 + index % 20), 8 + index % 8, pick(0, 200), 1, 0, 1200));
    end
    drain(4000, "one bank");
    worst_lag = 0;
    foreach (bank_handles[index]) begin
      if (deliver_cycle_of.exists(bank_handles[index])) begin
        lag = (deliver_cycle_of[bank_handles[index]] - accept_cycle_of[bank_handles[3 * (index / 3)]] - 13 -
               (index % 3) * 8 * 16) / 16;
        if (lag > worst_lag) worst_lag = lag;
      end
    end
    $display("FIGURE bank_lag_ticks %0d", worst_lag);

    // Arrivals on a QP whose visit comes fifth in its slot, behind four QPs with longer lists, on every slice
    for (int offset = 0; offset < 40; offset++) begin
      int slice;
      slice = offset % 4;
      qp = slice + 4 * (400 + offset % 8);
      void'(send(3, 30, 144));
      void'(send(qp, 30, 0, 0, 0, (2 + 2) * 16 + 80));
      for (int other = 1; other <= 4; other++) begin
        void'(send(qp + 32 * other, 30, 0, 0, 0, (2 + 2) * 16 + 80));
      end
      for (int other = 1; other <= 4; other++) begin
        for (int position = 0; position < 6; position++) begin
          void'(send(qp + 32 * other, 31, 64));
        end
      end
      void'(send(qp, 31, 64, offset));
      void'(send(qp, 31, 64, offset % 3));
      void'(send(qp, 31, 64, offset % 5));
      void'(send(qp, 31, 32, (offset * 7) % 5));
      drain(1000, "arrivals during a later visit context");
      cycles(64);
    end

    // Wheel links queued while two QPs of the same bank alternate in every cycle, which keeps the bank's write port
    // busy and its read port free. The slot behind them must still be visited in time, and each of its three
    // releases may wait 16 cycles behind the arrivals.
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 6, 64, 4);
      for (int index = 0; index < 3; index++) begin
        set_qp(slice + 16 * (100 + index), 6);
      end
    end
    cycles(64);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int index = 0; index < 3; index++) begin
        void'(send(slice + 16 * (100 + index), 36, 64));
        void'(send(slice + 16 * (100 + index), 36, 64, 0, (8 - 1) * 16 + 1, (8 + 2) * 16 + 3 * 17 + 60));
      end
      for (int index = 0; index < 600; index++) begin
        void'(send(slice + 16 * (103 + index % 2), 37 + index % 8, 16));
      end
      drain(2000, "wheel links under a busy write port");
    end

    // Visits well under the 31 a tick that the specification allows at the default prescaler: 256 QPs covered after
    // 39 ticks and visited at 40, about six a tick, each released by the end of tick 40
    set_prescaler(64);
    set_profile(0, 7, 92, 28);
    for (int index = 0; index < 256; index++) begin
      set_qp(4 * (256 + index), 7);
    end
    cycles(128);
    for (int index = 0; index < 256; index++) begin
      void'(send(4 * (256 + index), 192 + index % 64, 448, 8, 0, 40));
      void'(send(4 * (256 + index), 192 + index % 64, 448, 0, (39 - 1) * 64 + 1, (40 + 1) * 64 + 60));
    end
    drain(6000, "visits at the allowed load");

    wheel_links_queued();
    walk_past_written_links();
  endtask

  // More backlogged QPs in one slice than a tick can visit
  // The bound of 120 ticks allows 512 cycles of arrivals, then 384 releases at 31 visits in 64 cycles, and 40 ticks to spare.
  task automatic build_overload(ref int handles[$], input int allowance, input int slice = 0);
    check_qp_rates = 1;
    set_profile(slice, 2, 512, 4);
    for (int index = 128; index < 256; index++) begin
      set_qp(4 * index + slice, 2);
    end
    cycles(64);
    for (int index = 128; index < 256; index++) begin
      for (int position = 0; position < 4; position++) begin
        handles.push_back(send(4 * index + slice, index % 16, 64, 0, 0, allowance > 0 ? (position + allowance) * 16 : 0));
      end
    end
    wait (offers.size() == 0);
  endtask

  task automatic report_lag(int handles[$], string prefix, output longint worst_lag);
    longint lag;
    worst_lag = 0;
    foreach (handles[index]) begin
      if (deliver_cycle_of.exists(handles[index])) begin
        lag = (deliver_cycle_of[handles[index]] - accept_cycle_of[handles[4 * (index / 4)]] - 13
               - (index % 4) * model.prescaler) / model.prescaler;
        if (lag > worst_lag) worst_lag = lag;
      end
    end
    $display("FIGURE %swheel_lag_ticks %0d", prefix, worst_lag);
  endtask

  // What the lag costs: each QP's delivery against its bucket from its first arrival to its last delivery, and the
  // slice's delivery against the sum of those allowances over the whole run
  task automatic report_allowance(int handles[$], int slice, string prefix);
    longint first;
    longint last;
    longint window;
    longint ticks;
    longint delivered;
    longint allowance;
    longint total_delivered;
    longint total_allowance;
    longint share;
    longint share_min;
    longint share_max;
    int qp;
    first = -1;
    last = 0;
    total_delivered = 0;
    total_allowance = 0;
    share_min = 100;
    share_max = 0;
    for (int index = 0; index < handles.size(); index += 4) begin
      if (!deliver_cycle_of.exists(handles[index + 3])) continue;
      qp = 4 * (128 + index / 4) + slice;
      window = deliver_cycle_of[handles[index + 3]] - accept_cycle_of[handles[index]];
      ticks = (window + model.prescaler - 1) / model.prescaler + 1;
      delivered = 4 * 64;
      allowance = longint'(model.qp_burst(qp)) * 16 + longint'(model.qp_rate(qp)) * ticks / 8;
      share = delivered * 100 / allowance;
      if (share < share_min) share_min = share;
      if (share > share_max) share_max = share;
      $display("  qp %0d delivered %0d B in %0d cycles (%0d ticks), allowance %0d B", qp, delivered, window, ticks,
               allowance);
      total_delivered += delivered;
      total_allowance += allowance;
      if (first < 0 || accept_cycle_of[handles[index]] < first) first = accept_cycle_of[handles[index]];
      if (deliver_cycle_of[handles[index + 3]] > last) last = deliver_cycle_of[handles[index + 3]];
    end
    if (first < 0) begin
      fail("no overload QP was delivered");
      return;
    end
    $display("FIGURE %soverload_qp_share_of_allowance_min_percent %0d", prefix, share_min);
    $display("FIGURE %soverload_qp_share_of_allowance_max_percent %0d", prefix, share_max);
    $display("FIGURE %soverload_delivered_bytes_per_kcycle %0d", prefix, total_delivered * 1000 / (last - first));
    $display("FIGURE %soverload_allowed_bytes_per_kcycle %0d", prefix, total_allowance * 1000 / (last - first));
  endtask

  // Backlog on slice 0, with the wheel's releases a tick while the visitor is behind
  // Each QP's burst holds one descriptor, so every visit after a QP's first, fast-path descriptor releases exactly
  // one and reinserts the QP or empties its list. The releases a tick seen at the port are therefore the visits a tick.
  task automatic measure_overload(int allowance, string prefix);
    int handles[$];
    longint worst_lag;
    longint first;
    longint last;
    longint released;
    build_overload(handles, allowance);
    drain(8000, "wheel overload");
    report_lag(handles, prefix, worst_lag);
    if (worst_lag < 2) begin
      fail($sformatf("the overload left slice 0 at most %0d ticks behind, so it did not saturate the visitor", worst_lag));
    end

    first = -1;
    last = 0;
    released = 0;
    foreach (handles[index]) begin
      if (index % 4 == 0 || !deliver_cycle_of.exists(handles[index])) continue;
      released++;
      if (first < 0 || deliver_cycle_of[handles[index]] < first) first = deliver_cycle_of[handles[index]];
      if (deliver_cycle_of[handles[index]] > last) last = deliver_cycle_of[handles[index]];
    end
    $display("FIGURE %soverload_prescaler %0d", prefix, model.prescaler);
    if (last > first) begin
      $display("FIGURE %soverload_wheel_releases_per_tick %0.1f", prefix,
               real'(released) * model.prescaler / (last - first));
    end
    report_allowance(handles, 0, prefix);
  endtask

  // Visits at the port's rate
  // 128 QPs in QP order take two descriptors in three cycles, so each QP gets a 96 B descriptor every 192 cycles, three
  // ticks at the default prescaler, which its rate of 32 B a tick earns exactly. The burst holds one descriptor, and a
  // first descriptor of three times that leaves each bucket two descriptors in debt. Every later descriptor is then
  // appended and waits about six ticks, and each visit releases one and reinserts the QP three ticks on, so the visits
  // a tick set the throughput.
  localparam int WHEEL_QPS = 128;
  localparam int WHEEL_SETTLE = 20;

  task automatic run_wheel(int stride, int rounds, string prefix, bit enforce);
    int stream[$];
    int first;
    int last;
    int handle;
    int previous;
    int late;
    int late_slice;
    int quick;
    longint low_cycles;
    longint start_cycle;
    longint start_delivered[SLICE_COUNT];
    longint delivered[SLICE_COUNT];
    longint lag;
    real ticks;
    real in_rate;
    real out_rate;

    for (int index = 0; index < WHEEL_QPS; index++) begin
      set_qp(stride * index, 1);
    end
    cycles(16 * model.prescaler);

    // Debt, then the stream
    for (int index = 0; index < WHEEL_QPS; index++) begin
      void'(send(stride * index, 64 + index % 32, 288, index % 2));
    end
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < WHEEL_QPS; index++) begin
        stream.push_back(send(stride * index, 64 + index % 32, 96, index % 2, 0, enforce ? 9 * model.prescaler : 0));
      end
    end

    // Per-slice releases over the measured rounds
    // Every visit there releases one descriptor and reinserts its QP, so these are also the visits a tick.
    first = stream[WHEEL_SETTLE * WHEEL_QPS];
    last = stream[(rounds - WHEEL_SETTLE) * WHEEL_QPS];
    while (!accept_cycle_of.exists(first)) @(negedge clk);
    start_cycle = cycle;
    start_delivered = delivered_by_slice;
    low_cycles = in_ready_low_cycles;
    while (!accept_cycle_of.exists(last)) @(negedge clk);
    low_cycles = in_ready_low_cycles - low_cycles;
    ticks = real'(cycle - start_cycle) / model.prescaler;
    foreach (delivered[slice]) begin
      delivered[slice] = delivered_by_slice[slice] - start_delivered[slice];
    end
    drain(60000, "visits at the port's rate");

    // Each QP's rates between its descriptors of the first and last measured rounds
    in_rate = 0.0;
    out_rate = 0.0;
    for (int index = 0; index < WHEEL_QPS; index++) begin
      first = stream[WHEEL_SETTLE * WHEEL_QPS + index];
      last = stream[(rounds - WHEEL_SETTLE) * WHEEL_QPS + index];
      if (!deliver_cycle_of.exists(first) || !deliver_cycle_of.exists(last)) begin
        fail($sformatf("qp %0d: a descriptor of the measured rounds was not delivered", stride * index));
        continue;
      end
      in_rate += 1000.0 * (rounds - 2 * WHEEL_SETTLE) / (accept_cycle_of[last] - accept_cycle_of[first]);
      out_rate += 1000.0 * (rounds - 2 * WHEEL_SETTLE) / (deliver_cycle_of[last] - deliver_cycle_of[first]);
    end

    // Visitor lag from release spacing
    // A visit leaves the bucket empty and reinserts the QP 3 ticks after the current tick, and a late visit refills
    // only to the burst, so a QP's next release comes 3 ticks plus the visitor's lag at that visit after its last one.
    // Either release may fall anywhere in its tick, so the spacing rounded down gives the lag or one tick less. This
    // holds only while the next descriptor is already on the list, so a pair counts when that descriptor was accepted
    // two ticks before the release ahead of it and desc_in_ready never fell. When the intake backs up, the mean lag
    // follows instead from the QPs' delivered rate.
    quick = 0;
    late = 0;
    late_slice = 0;
    for (int round = WHEEL_SETTLE; round < rounds - WHEEL_SETTLE; round++) begin
      for (int index = 0; index < WHEEL_QPS; index++) begin
        handle = stream[round * WHEEL_QPS + index];
        previous = stream[(round - 1) * WHEEL_QPS + index];
        if (!deliver_cycle_of.exists(handle) || !deliver_cycle_of.exists(previous)) continue;
        if (deliver_cycle_of[handle] - accept_cycle_of[handle] < 2 * model.prescaler) quick++;
        if (accept_cycle_of[handle] + 2 * model.prescaler > deliver_cycle_of[previous]) continue;
        lag = (deliver_cycle_of[handle] - deliver_cycle_of[previous]) / model.prescaler - 3;
        if (lag > late) begin
          late = int'(lag);
          late_slice = (stride * index) % SLICE_COUNT;
        end
      end
    end

    $display("FIGURE wheel_%soffered_per_kcycle 667", prefix);
    $display("FIGURE wheel_%sin_per_kcycle %0.1f", prefix, in_rate);
    $display("FIGURE wheel_%sout_per_kcycle %0.1f", prefix, out_rate);
    foreach (delivered[slice]) begin
      $display("FIGURE wheel_%sslice%0d_released_per_tick %0.1f", prefix, slice, delivered[slice] / ticks);
    end
    if (low_cycles == 0) begin
      $display("FIGURE wheel_%sworst_lag_ticks %0d", prefix, late);
    end else if (out_rate > 0.0) begin
      $display("FIGURE wheel_%smean_lag_ticks %0.1f", prefix, 1000.0 * WHEEL_QPS / out_rate / model.prescaler - 3.0);
    end
    $display("FIGURE wheel_%squick_descriptors %0d", prefix, quick);
    if (!enforce) return;

    // A QP's delivery window may differ from its 480 ticks of arrivals by two ticks: one as its place among the visits
    // of its slot changes, and one for a late visit, which costs a bucket of one descriptor a tick of credit. That is
    // 0.42 %, or 2.8 per 1,000 cycles at 667.
    if (out_rate < 666.7 - 3.0 || out_rate > 666.7 + 3.0) begin
      fail($sformatf("%0.1f descriptors delivered per 1,000 cycles against 666.7 offered (%0.1f accepted), outside 3",
                     out_rate, in_rate));
    end
    // A slot of a slice holds 10 or 11 QPs, so a visitor that keeps the offered pace reads each slot in its own tick,
    // or in the next when the visits of the slot before run past the tick's end
    if (late > 1) begin
      fail($sformatf("the visitor of slice %0d visited a QP at least %0d ticks late at %0.1f releases a tick", late_slice,
                     late, delivered[late_slice] / ticks));
    end
    if (quick > 0) begin
      fail($sformatf("%0d descriptors of the measured rounds left within two ticks, so they did not wait on the wheel",
                     quick));
    end
  endtask

  // Visits that need a probe while arrivals come near one a cycle into one slice
  // Six QPs at 2 B a tick with a burst of 16 B each have a 16 B descriptor covered every 8 ticks, while 64 QPs of the
  // same slice at the largest rate take the issue slot in all but one cycle in 16. Each marker is a descriptor of
  // length 0 on an idle QP of that slice. The 336 B descriptor ahead of it leaves tenant 200 20 ticks in debt, so the
  // marker is held into the slot 20 ticks after that charge and leaves once the visitor has served the slot.
  localparam int PROBE_SLICE = 2;
  localparam int PROBE_QPS = 6;
  localparam int PROBE_DESCRIPTORS = 16;
  localparam int PROBE_MARKS = 6;
  localparam int MARK_PERIOD = 24;
  localparam int MARK_TICKS = 20;
  localparam int VISIT_TICKS = 10;

  task automatic probes_under_stream();
    int probes[$];
    int debts[$];
    int marks[$];
    int rounds;
    int unchecked;
    int worst_position;
    bit backlog_left;
    longint due;
    longint reached;
    longint passed;
    longint worst;

    set_prescaler(16);
    watchdog_cycles = cycle + 60000;
    check_qp_rates = 1;
    set_profile(PROBE_SLICE, 4, 16, 1);
    set_tenant(200, 128, 1);
    for (int index = 0; index < PROBE_QPS; index++) begin
      set_qp(PROBE_SLICE + 4 * (416 + index), 4);
    end
    cycles(64);

    // Backlog
    for (int position = 0; position < PROBE_DESCRIPTORS; position++) begin
      for (int index = 0; index < PROBE_QPS; index++) begin
        probes.push_back(send(PROBE_SLICE + 4 * (416 + index), 202, 16));
      end
    end

    // Stream over the four state banks, with markers
    for (int word = 0; word < PROBE_MARKS * MARK_PERIOD * 16; word++) begin
      if (word % (MARK_PERIOD * 16) == 0) begin
        debts.push_back(send((PROBE_SLICE + 1) % SLICE_COUNT + 4 * 440, 200, 336));
        marks.push_back(send(PROBE_SLICE + 4 * (424 + marks.size() % 16), 200, 0));
      end
      void'(send(PROBE_SLICE + 4 * (448 + word % 64), 201, 64));
    end
    wait_offers(4 * PROBE_MARKS * MARK_PERIOD * 16);

    // Markers until the backlog has left, so that every descriptor has a later slot to be judged against
    rounds = 0;
    do begin
      backlog_left = 1;
      for (int index = probes.size() - PROBE_QPS; index < probes.size(); index++) begin
        if (!deliver_cycle_of.exists(probes[index])) backlog_left = 0;
      end
      debts.push_back(send((PROBE_SLICE + 1) % SLICE_COUNT + 4 * 440, 200, 336));
      marks.push_back(send(PROBE_SLICE + 4 * (424 + marks.size() % 16), 200, 0));
      cycles(MARK_PERIOD * 16);
      rounds++;
    end while (!backlog_left && rounds < 40);
    drain(4000, "probes under a stream into one slice");

    // Markers against their slots
    foreach (marks[index]) begin
      if (!accept_cycle_of.exists(debts[index]) || !deliver_cycle_of.exists(marks[index])) continue;
      reached = accept_cycle_of[debts[index]] + (MARK_TICKS - 1) * model.prescaler + 1;
      if (deliver_cycle_of[marks[index]] < reached) begin
        fail($sformatf("marker %0d left %0d cycles after the descriptor that made its debt, before its slot", index,
                       deliver_cycle_of[marks[index]] - accept_cycle_of[debts[index]]));
      end
    end

    // Slot order
    // A descriptor's slot begins at most 8 ticks after its predecessor left. Once the marker of a slot two or more ticks
    // later has left, the visitor has reached the descriptor's slot. The visit then needs a probe and a release at most,
    // each behind up to four queued releases at one issue slot in 16, which VISIT_TICKS allows.
    for (int index = 0; index < PROBE_QPS; index++) begin
      worst = 0;
      worst_position = 0;
      unchecked = 0;
      for (int position = 1; position < PROBE_DESCRIPTORS; position++) begin
        int handle;
        int previous;
        handle = probes[position * PROBE_QPS + index];
        previous = probes[(position - 1) * PROBE_QPS + index];
        if (!deliver_cycle_of.exists(previous) || !deliver_cycle_of.exists(handle)) continue;
        due = deliver_cycle_of[previous] + 8 * model.prescaler;
        passed = -1;
        foreach (marks[mark]) begin
          if (!accept_cycle_of.exists(debts[mark]) || !deliver_cycle_of.exists(marks[mark])) continue;
          reached = accept_cycle_of[debts[mark]] + (MARK_TICKS - 1) * model.prescaler + 1;
          if (reached >= due + 2 * model.prescaler && (passed < 0 || deliver_cycle_of[marks[mark]] < passed)) begin
            passed = deliver_cycle_of[marks[mark]];
          end
        end
        if (passed < 0) begin
          unchecked++;
        end else if (deliver_cycle_of[handle] - passed > worst) begin
          worst = deliver_cycle_of[handle] - passed;
          worst_position = position;
        end
      end
      if (worst > VISIT_TICKS * model.prescaler) begin
        fail($sformatf("qp %0d descriptor %0d of %0d left %0d cycles after the marker of a later slot",
                       PROBE_SLICE + 4 * (416 + index), worst_position, PROBE_DESCRIPTORS, worst));
      end
      if (unchecked > 0) begin
        fail($sformatf("qp %0d: %0d descriptors had no marker of a later slot to be judged against",
                       PROBE_SLICE + 4 * (416 + index), unchecked));
      end
    end
  endtask

  task automatic test_overload();
    int handles[$];
    set_prescaler(16);
    pass_enable = 1;
    measure_overload(120, "");

    // The same at the default prescaler of 64
    set_prescaler(PRESCALER_DEFAULT);
    measure_overload(0, "prescaler64_");
    set_prescaler(16);

    // The same on the other slices, each with its own visitor contexts
    for (int slice = 1; slice < SLICE_COUNT; slice++) begin
      handles.delete();
      build_overload(handles, 120, slice);
      drain(8000, "wheel overload");
    end

    // Forty QPs of one state bank become pending in consecutive cycles and join a few wheel slots. Each insert into
    // a slot that holds QPs needs a link write into that bank, whose write port the arrivals keep busy, so the link
    // writes queue up and the inserts behind them fill the insert queue. At 16 B/tick with a burst of 16 B, the
    // second descriptor of a QP left 112 B short by its first waits at most 8 ticks.
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 3, 128, 1);
      for (int index = 0; index < 40; index++) begin
        set_qp(slice + 16 * (64 + index), 3);
      end
    end
    cycles(64);
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int index = 0; index < 40; index++) begin
        void'(send(slice + 16 * (64 + index), 80 + index % 8, 128, 0, 0, 40));
      end
      for (int index = 0; index < 40; index++) begin
        void'(send(slice + 16 * (64 + index), 88 + index % 8, 16, 0, 0, 10 * 16 + 200));
      end
      drain(2000, "inserts into a full queue");
    end

    // Visits at the port's rate over every slice, then the same load on slice 0 alone
    set_prescaler(PRESCALER_DEFAULT);
    watchdog_cycles = cycle + 400000;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 1, 256, 6);
    end
    run_wheel(1, 200, "", 1);
    run_wheel(SLICE_COUNT, 60, "one_slice_", 0);
    probes_under_stream();
  endtask

  // Tenant credit across a floor stall of just over 2,048 ticks. At 1 B a tick and the smallest burst allowed, tenant
  // 61 reaches exactly its floor from a full bucket with a charge of the largest length, so its second descriptor waits
  // one tick for each byte of the first and then passes unheld. Tenants 63 and 65 are charged just ahead of the stall
  // and read after it, from behind two words that keep the reads out of the stage's read and refill registers.
  task automatic tenant_freeze_refill();
    localparam int BURST = 896;
    localparam int STALL_TICKS = 2063;
    int tenants[2] = '{63, 65};
    int rates[2] = '{8, 64};
    int tags[2];
    int time_before;
    int time_after;
    longint charged_tokens;
    longint release_bound;

    set_tenant(61, 8, BURST);
    foreach (tenants[index]) begin
      set_tenant(tenants[index], rates[index], BURST);
    end
    cycles(64);
    charged_tokens = longint'(BURST) * 128 - longint'(LENGTH_MAX) * 8;
    release_bound = (STALL_TICKS + 2) * model.prescaler + 100;
    watchdog_cycles = cycle + release_bound + 20000;

    // Victims, then the stall
    time_before = request(0, 0, 0, 0);
    foreach (tenants[index]) begin
      void'(send(520 + index, tenants[index], LENGTH_MAX, 0, 0, 40));
    end
    void'(send(522, 61, STALL_TICKS, 0, 0, 40));
    void'(send(523, 61, LENGTH_MAX, 0, (STALL_TICKS - 2) * model.prescaler + 1, int'(release_bound)));
    void'(send(524, 66, 64, 0, 0, int'(release_bound)));
    void'(send(525, 67, 64, 0, 0, int'(release_bound)));

    // Reads after the freeze
    foreach (tenants[index]) begin
      tags[index] = request(2, 1, tenants[index], 0);
    end
    wait_answer(tags[1], int'(release_bound));
    time_after = request(0, 0, 0, 0);
    wait_answer(time_after);
    drain(2000, "tenant freeze");

    if (answers.exists(time_after) && answers.exists(tags[0]) && answers.exists(tags[1])) begin
      int span;
      span = (read_now(time_after) - read_now(time_before) + 4096) % 4096;
      $display("FIGURE tenant_freeze_ticks %0d", span);
      $display("FIGURE tenant_freeze_credit_ticks %0d", (read_tokens(tags[0], 27) - charged_tokens) / rates[0]);
      if (span < STALL_TICKS - 1 || span > STALL_TICKS + 3) begin
        fail($sformatf("the floor stall of tenant 61 lasted about %0d ticks, expected %0d", span, STALL_TICKS));
      end

      // Whole span since the charge, capped at the burst. The time read that closes the span waits for the tokens
      // answers, so the span may count up to three ticks more than the reads saw, and one less.
      foreach (tenants[index]) begin
        longint tokens;
        longint low;
        longint high;
        tokens = read_tokens(tags[index], 27);
        low = refill(charged_tokens, span - 3, rates[index], BURST);
        high = refill(charged_tokens, span + 1, rates[index], BURST);
        if (tokens < low || tokens > high) begin
          fail($sformatf("tenant %0d tokens %0d after about %0d ticks unrefilled behind a floor stall, expected %0d to %0d",
                         tenants[index], tokens, span, low, high));
        end
      end
    end
  endtask

  // Tenant buckets: refusal, steady debt, holds, the floor and the longest hold
  task automatic test_tenant();
    int tag;
    longint floor_start;
    int stalled;
    int position;
    longint debt;
    longint flood_base;
    longint taken;
    int waited;
    set_prescaler(16);
    pass_enable = 1;
    default_max_latency = 3000;

    // The second descriptor waits at the floor with a shorter one behind it, and is held for 2,046 ticks or more once it
    // fits. A write that halves the tenant's rate then leaves its debt below the new floor, and its setting is still
    // read at once.
    set_tenant(59, 64, 1008);
    cycles(64);
    floor_start = cycle;
    void'(send(170, 59, LENGTH_MAX, 0, 0, 40));
    void'(send(171, 59, LENGTH_MAX, 0, (2046 - 1) * 16 + 1, (2047 + 40) * 16 + 100));
    void'(send(172, 57, 64, 0, 0, 60 * 16));
    wait_offers(2000);
    cycles(800);
    set_tenant(59, 32, 1023);
    tag = request(0, 1, 59, 0);
    wait_answer(tag, 400);
    tag = request(2, 1, 59, 0);
    wait_answer(tag, 400);
    if (read_tokens(tag, 27) > -130944 + 64 * ((cycle - floor_start) / 16 + 2)) begin
      fail($sformatf("tenant 59 tokens %0d after a charge of %0d bytes from the floor, %0d cycles earlier", read_tokens(tag, 27),
                     LENGTH_MAX, cycle - floor_start));
    end

    // One tenant floods 64 QPs into its floor; the longest hold follows
    set_tenant(60, 1, 1008);
    cycles(64);
    check_tenant_rates = 1;
    check_qp_rates = 1;
    flood_base = accepted_descriptors;
    position = 0;
    for (int index = 0; index < 252; index++) begin
      void'(send(100 + index % 64, 60, 64, 0, 0, 100));
      position++;
    end
    for (int index = 1; index <= 3; index++) begin
      debt = 512 * index - (position / 16 + 2);
      void'(send(100 + position % 64, 60, 64, 0, int'((debt - 1) * 16 + 1), int'((512 * index + 2) * 16 + 60)));
      position++;
    end
    void'(send(100 + position % 64, 60, 64, 0, 0, (2048 + 2) * 16 + 60));
    stalled = send(100 + (position + 1) % 64, 60, 64, 0, (2047 - 1) * 16 + 1, (2047 + 520) * 16);
    for (int index = 0; index < 400; index++) begin
      void'(send(200 + index % 16, 70 + index % 4, pick(0, 256), 0, 0, 560 * 16));
    end
    // Behind the charge that waits at the floor the others queue back to back. desc_in_ready stays high until the
    // intake FIFO is full and then falls, with 259 words behind the waiting one: the FIFO's 256, its head, and the
    // read and refill stages of the tenant stage.
    waited = 0;
    while (!(desc_in_valid && !desc_in_ready) && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    taken = accepted_descriptors - flood_base - (position + 2);
    if (waited >= 8000) begin
      fail("desc_in_ready did not fall while one tenant waits below its floor");
    end else if (taken != 259) begin
      fail($sformatf("desc_in_ready fell with %0d words behind the charge at the floor, expected 259", taken));
    end
    cycles(8000 - waited);
    watchdog_cycles = cycle + 60000;
    drain(50000, "tenant floor and longest hold");

    tenant_freeze_refill();
  endtask

  // Held descriptors judged more than 2,048 ticks after their release tick. Profile 1 of slices 1 and 2 gives 2 B a
  // tick and a burst of 4,800 B, so QPs 309 and 310 each pass 4,800 B from a full bucket and then wait 2,100 ticks to
  // cover 4,200 B more. Tenant 64 is left three ticks in debt first, so the descriptors of length 0 on it are held.
  // In slice 1 such a descriptor waits on the list of QP 309 behind the slow one. In slice 2 a QP read waits for the
  // slow descriptor of QP 310 and a second read waits in the slice's head register. Three words fill the slice's spare
  // and its dispatch buffer, so the held descriptor for QP 314 waits in the tenant stage's charge register, and a word
  // for slice 3 waits behind it. Each held descriptor can be judged only after its hold has long been repaid, and must
  // then leave within the visitor's lag.
  task automatic held_after_long_wait();
    int wait_ticks;
    int lag_ticks;
    int slow;
    int behind;
    int read_tag;
    int stalled;
    int other;
    longint long_latency;
    longint bound;
    wait_ticks = 2100;
    lag_ticks = 2;
    long_latency = longint'(wait_ticks + 2 + lag_ticks) * model.prescaler + 200;
    set_profile(1, 1, 16, 300);
    set_profile(2, 1, 16, 300);
    set_qp(309, 1);
    set_qp(310, 1);
    set_tenant(64, 512, 16);
    cycles(64);

    // Tenant debt, then the slow list of slice 1
    void'(send(311, 64, 448, 0, 0, 40));
    void'(send(309, 65, 4800, 0, 0, 40));
    slow = send(309, 65, 4200, 0, (wait_ticks - 1) * model.prescaler + 1, (wait_ticks + 2) * model.prescaler + 60);
    behind = send(309, 64, 0, 0, 0, long_latency);

    // Slice 2 blocked behind its waiting answer
    void'(send(310, 66, 4800, 0, 0, 40));
    void'(send(310, 66, 4200, 0, (wait_ticks - 1) * model.prescaler + 1, (wait_ticks + 2) * model.prescaler + 60));
    read_tag = request(0, 2, 310, 0);
    void'(request(0, 2, 314, 0));
    for (int index = 0; index < 3; index++) begin
      void'(send(318 + 4 * index, 67, 64, 0, 0, long_latency));
    end
    stalled = send(314, 64, 0, 0, 0, long_latency);
    other = send(315, 67, 64, 0, 0, long_latency);
    drain((wait_ticks + 40) * model.prescaler, "held descriptors after a wait of 2,100 ticks");

    // Release bounds. The wheels hold nothing else, so two ticks cover the visitor's lag, and the held descriptor for
    // QP 314 reaches its slice within 32 cycles of the answer ahead of it.
    bound = longint'(2 + lag_ticks) * model.prescaler;
    if (!deliver_cycle_of.exists(slow) || !deliver_cycle_of.exists(behind)) begin
      fail("the held descriptor behind the slow one on qp 309 was not released");
    end else if (deliver_cycle_of[behind] - deliver_cycle_of[slow] > bound) begin
      fail($sformatf("the held descriptor on qp 309 left %0d cycles after the slow descriptor ahead of it, bound %0d",
                     deliver_cycle_of[behind] - deliver_cycle_of[slow], bound));
    end
    if (!answer_cycle_of.exists(read_tag) || !deliver_cycle_of.exists(stalled) || !deliver_cycle_of.exists(other)) begin
      fail("the held descriptor that waited in the charge stage for slice 2 was not released");
    end else begin
      if (deliver_cycle_of[other] < answer_cycle_of[read_tag]) begin
        fail($sformatf("the word for slice 3 left in cycle %0d, ahead of the answer of slice 2 in cycle %0d, so the held descriptor did not wait in the charge stage",
                       deliver_cycle_of[other], answer_cycle_of[read_tag]));
      end
      if (deliver_cycle_of[stalled] < answer_cycle_of[read_tag] ||
          deliver_cycle_of[stalled] - answer_cycle_of[read_tag] > bound + 32) begin
        fail($sformatf("the held descriptor on qp 314 left %0d cycles after the answer that let slice 2 take it, bound %0d",
                       deliver_cycle_of[stalled] - answer_cycle_of[read_tag], bound + 32));
      end
    end
  endtask

  // Held descriptors that wait in the dispatch buffer of slice 2 and reach the slice well before their release tick.
  // Tenants 68 and 69 at 64 B a tick are left 512 B and 1,536 B in debt. The descriptor of length 0 on tenant 68 holds
  // QP 330 pending for eight ticks, a QP read waits for it and a second read waits in the slice's head register. A
  // word on tenant 70 fills the slice's spare, so the two held descriptors on tenant 69 wait in both registers of the
  // dispatch buffer. The slice takes them some 16 ticks before their tenant has repaid them, and they must keep their
  // hold.
  task automatic held_in_dispatch_buffer();
    int blocker;
    int filler;
    int read_tag;
    int held[$];
    set_tenant(68, 512, 16);
    set_tenant(69, 512, 16);
    cycles(64);

    void'(send(328, 68, 768, 0, 0, 40));
    void'(send(332, 69, 1792, 0, 0, 40));
    blocker = send(330, 68, 0, 0, int'(exact_ticks(4096 - 512, 512) - 1) * model.prescaler + 1,
                   (hold_ticks(4096, 512) + 2) * model.prescaler + 60);
    read_tag = request(0, 2, 330, 0);
    void'(request(0, 2, 334, 0));
    filler = send(338, 70, 64, 0, 0, (hold_ticks(4096, 512) + 2) * model.prescaler + 100);
    for (int index = 0; index < 2; index++) begin
      held.push_back(send(342 + 4 * index, 69, 0, 0, int'(exact_ticks(12288 - 512, 512) - 1) * model.prescaler + 1,
                          (hold_ticks(12288, 512) + 2) * model.prescaler + 60));
    end
    drain(1000, "held descriptors in the dispatch buffer of slice 2");

    if (!answer_cycle_of.exists(read_tag) || !deliver_cycle_of.exists(filler)) begin
      fail("the answer or the word behind it in slice 2 did not leave");
    end else if (deliver_cycle_of[filler] < answer_cycle_of[read_tag]) begin
      fail($sformatf("the word on qp 338 left in cycle %0d, ahead of the answer of slice 2 in cycle %0d, so slice 2 was not blocked",
                     deliver_cycle_of[filler], answer_cycle_of[read_tag]));
    end
  endtask

  // Held descriptors judged in slice 1 on either side of their release tick. Tenant 71 at 64 B a tick is left 64 B in
  // debt, so the descriptors of length 0 behind that charge are held until the next tick. They are sent every other
  // cycle across the edge of that tick. A run of time base reads, one a cycle, finds the edge, since a descriptor
  // taken in cycle t is charged at the tick that a read taken in cycle t + 1 reports. A held one reaches its QP read
  // four cycles after that charge (the second cycle in the charge register, dispatch and the slice's input register),
  // so the slice judges it at the tick that a read taken in cycle t + 4 reports. One judged at its release tick is no
  // longer held and takes the fast path. One judged before it waits on the wheel and may miss the slot that is being
  // visited, so it leaves in its release tick or the next.
  task automatic held_at_tick_edge();
    int tag;
    int now;
    int reads[$];
    int markers[$];
    int release_tick;
    longint release_edge;
    longint taken;
    longint left;
    set_tenant(71, 512, 16);

    // The release tick is placed in the first half of a span of 128 ticks, with its bit 6 clear
    tag = request(0, 0, 0, 0);
    wait_answer(tag);
    now = read_now(tag);
    if (now % 128 > 40) begin
      cycles((128 - now % 128) * model.prescaler);
    end
    set_prescaler(PRESCALER_DEFAULT);

    // Tick edge
    for (int index = 0; index <= model.prescaler; index++) begin
      reads.push_back(request(0, 0, 0, 0));
    end
    foreach (reads[index]) begin
      wait_answer(reads[index]);
    end
    release_edge = -1;
    for (int index = 1; index < reads.size(); index++) begin
      if (release_edge < 0 && read_now(reads[index]) != read_now(reads[0])) begin
        release_edge = request_cycle_of[reads[index]];
        release_tick = read_now(reads[index]);
      end
    end
    if (release_edge < 0) begin
      fail($sformatf("now did not advance over %0d time base reads, one a cycle", reads.size()));
      return;
    end
    while (release_edge < cycle + 40 || release_tick % 128 >= 64) begin
      release_edge += model.prescaler;
      release_tick++;
    end

    // Debt, then descriptors taken from 10 cycles before the edge to 4 after it
    cycles(int'(release_edge - 14 - cycle));
    void'(send(4 * 360, 71, 320, 0, 0, 40));
    for (int index = 0; index < 8; index++) begin
      markers.push_back(send(1 + 4 * (360 + index), 71, 0, 1));
    end
    drain(600, "held descriptors judged at their release tick");

    foreach (markers[index]) begin
      if (!accept_cycle_of.exists(markers[index]) || !deliver_cycle_of.exists(markers[index])) continue;
      taken = accept_cycle_of[markers[index]];
      left = deliver_cycle_of[markers[index]];
      if (taken + 4 >= release_edge) begin
        if (left - taken > 20) begin
          fail($sformatf("a descriptor taken %0d cycles after the edge of tick %0d, judged at or after its release tick, left %0d cycles after it was taken, not on the fast path",
                         taken - release_edge, release_tick, left - taken));
        end
      end else if (left < release_edge || left >= release_edge + 2 * model.prescaler) begin
        fail($sformatf("a descriptor held until tick %0d and taken %0d cycles before its edge left %0d cycles after it was taken, outside that tick and the next",
                       release_tick, release_edge - taken, left - taken));
      end
    end
  endtask

  // A tenant in steady debt sending exactly its rate on one QP
  task automatic test_hold();
    set_prescaler(16);
    pass_enable = 1;
    default_max_latency = 3000;
    check_qp_rates = 1;
    set_tenant(62, 512, 16);
    cycles(64);
    void'(send(300, 62, 4096, 0, 0, 40));
    for (int index = 0; index < 6; index++) begin
      void'(send(300, 62, 1024, 255, (59 - 1) * 16 + 1, (61 + 2) * 16 + 60));
    end
    drain(4000, "steady debt");

    // A reciprocal with bit 3 set, rate 608 (m 19, s 5), about 262,000/8 bytes short: hold 432 ticks, covered after 431
    set_tenant(58, 608, 1);
    cycles(64);
    void'(send(305, 58, LENGTH_MAX, 0, 0, 40));
    void'(send(306, 58, LENGTH_MAX, 0, int'(exact_ticks(2 * 131064 - 128 - 608, 608) - 1) * 16 + 1,
               (hold_ticks(2 * 131064 - 128, 608) + 2) * 16 + 60));
    drain(8000, "hold with reciprocal bit 3");

    held_after_long_wait();
    held_in_dispatch_buffer();
    held_at_tick_edge();
  endtask

  // Every word of a stream offered at a fixed rate must be taken in the cycle it is offered, and the descriptors in it
  // that their buckets cover must leave at the fast-path latency. The bound allows the intake's storage path and a
  // grant to each other input of the merge. A descriptor of the slice that holds the pending lists may also wait behind
  // the words of its slice's output queue and merge buffer, seven at most, each served by the merge within four cycles.
  localparam int CONFORMING_LATENCY = 13 + 2 + 4;
  localparam int CONFORMING_LATENCY_SHARED = CONFORMING_LATENCY + 7 * 4;

  task automatic check_full_rate(int stream[$], int conforming[$], int from, int to, int period, int words,
                                 int shared_slice, longint low_before, string prefix, string what);
    longint span;
    longint latency;
    longint worst;
    longint worst_shared;
    int late;
    if (!accept_cycle_of.exists(stream[from]) || !accept_cycle_of.exists(stream[to])) begin
      fail($sformatf("%s: the measured words were not accepted", what));
      return;
    end
    span = accept_cycle_of[stream[to]] - accept_cycle_of[stream[from]];
    worst = 0;
    worst_shared = 0;
    late = 0;
    foreach (conforming[index]) begin
      if (!deliver_cycle_of.exists(conforming[index])) continue;
      latency = deliver_cycle_of[conforming[index]] - accept_cycle_of[conforming[index]];
      if (qp_of_handle[conforming[index]] % SLICE_COUNT == shared_slice) begin
        if (latency > worst_shared) worst_shared = latency;
        if (latency > CONFORMING_LATENCY_SHARED) late++;
      end else begin
        if (latency > worst) worst = latency;
        if (latency > CONFORMING_LATENCY) late++;
      end
    end
    $display("FIGURE %s_offered_per_kcycle %0d", prefix, words * 1000 / period);
    $display("FIGURE %s_in_per_kcycle %0d", prefix, longint'(to - from) * 1000 / span);
    $display("FIGURE %s_in_ready_low_cycles %0d", prefix, in_ready_low_cycles - low_before);
    $display("FIGURE %s_conforming_latency_max %0d", prefix, worst);
    $display("FIGURE %s_conforming_shared_slice_latency_max %0d", prefix, worst_shared);
    $display("FIGURE %s_conforming_late %0d", prefix, late);
    if (span != (to - from) * period / words || in_ready_low_cycles != low_before) begin
      fail($sformatf("%s: %0d words offered over %0d cycles were accepted over %0d (%0d per 1,000 cycles, desc_in_ready low in %0d cycles)",
                     what, to - from, (to - from) * period / words, span, longint'(to - from) * 1000 / span,
                     in_ready_low_cycles - low_before));
    end
    if (late > 0) begin
      fail($sformatf("%s: %0d of %0d conforming descriptors on other QPs left late, the worst after %0d cycles in slice %0d (bound %0d) and %0d in the others (bound %0d)",
                     what, late, conforming.size(), worst_shared, shared_slice, CONFORMING_LATENCY_SHARED, worst,
                     CONFORMING_LATENCY));
    end
  endtask

  // A QP over its rate beside conforming traffic, with a word offered in every cycle. QP 700 of slice 0 takes every
  // other word, 32 descriptors of 64 B a tick against the 25 that its profile of 1,600 B a tick covers, so its list
  // soon holds more than one visit releases. The burst of two ticks keeps a late visit from losing credit. The words
  // between go in pairs on one tenant to QPs of every slice that their buckets always cover. QP 700 gains about 7
  // entries a tick, some 660 by the end of the stream, so the pool of slice 0 never runs short and nothing may hold
  // up the other QPs.
  task automatic pool_over_rate();
    int stream[$];
    int conforming[$];
    int peak;
    bit streaming;
    longint low_before;
    set_prescaler(PRESCALER_DEFAULT);
    set_profile(0, 3, 12800, 200);
    set_qp(700, 3);
    cycles(64);
    low_before = in_ready_low_cycles;
    peak = 0;
    streaming = 1;
    fork
      while (streaming) begin
        @(negedge clk);
        if (expected_by_qp[700].size() > peak) peak = expected_by_qp[700].size();
      end
    join_none
    for (int index = 0; index < 1500; index++) begin
      stream.push_back(send(700, 170, 64));
      stream.push_back(send(700, 170, 64));
      stream.push_back(send(index % 4 + 4 * (720 + index % 16), 171 + index % 8, 64));
      if (index >= 250) conforming.push_back(stream[$]);
      stream.push_back(send((index + 2) % 4 + 4 * (740 + index % 16), 171 + index % 8, 64));
      if (index >= 250) conforming.push_back(stream[$]);
    end
    wait_offers(30000);
    drain(6000, "a QP over its rate");
    streaming = 0;
    $display("FIGURE over_rate_outstanding_peak %0d", peak);
    check_full_rate(stream, conforming, 1000, 5000, 1, 1, 0, low_before, "over_rate",
                    "a QP over its rate beside conforming traffic");
  endtask

  // Two lists visited at once in slice 1. QPs 805 and 809 are left two and eight ticks in debt and then fed in turn,
  // each below its rate, with a word for a QP of another slice behind each pair and an idle cycle after that, three
  // words in four cycles. Both QPs are visited while they are fed, the visit of QP 809 reading the longer list. The
  // idle cycle leaves the output room to drain both lists, so the others' descriptors need not queue behind them.
  task automatic pool_pair();
    int stream[$];
    int conforming[$];
    longint low_before;
    set_prescaler(16);
    set_profile(1, 1, 32000, 500);
    set_profile(1, 2, 8000, 500);
    set_qp(805, 1);
    set_qp(809, 2);
    cycles(64);
    low_before = in_ready_low_cycles;
    void'(send(809, 185, 16000));
    void'(send(805, 184, 16000));
    for (int index = 0; index < 1500; index++) begin
      stream.push_back(send(805, 181, 64, index > 0 ? 1 : 0));
      stream.push_back(send(809, 181, 64));
      stream.push_back(send((index % 3 == 0 ? 0 : index % 3 == 1 ? 2 : 3) + 4 * (820 + index % 16), 186 + index % 4, 64));
      conforming.push_back(stream[$]);
    end
    wait_offers(30000);
    drain(6000, "two lists visited at once");
    check_full_rate(stream, conforming, 0, stream.size() - 3, 4, 3, 1, low_before, "pair",
                    "two lists visited at once in slice 1");
  endtask

  // A slice's pool filled by one overloaded QP while the others flow
  task automatic test_pool();
    int held[$];
    int others[SLICE_COUNT];
    longint first_release;
    longint first_other;
    longint shortest_wait;
    set_prescaler(16);
    pass_enable = 1;
    check_qp_rates = 1;
    // A release takes the bank at least once in 17 cycles under saturating arrivals, so 1,024 entries drain within 17,400 cycles.
    default_max_latency = 18000;
    in_ready_fell = 0;
    // QP 0 takes three words in four, about twice its rate. Even when its releases keep up with its bucket, its list
    // grows by 0.37 entries a cycle and fills the pool after about 2,800 cycles, so the stream lasts well beyond that
    // for the intake behind the pool to fill too.
    for (int index = 0; index < 6400; index++) begin
      if (index % 4 == 3) begin
        void'(send(4 * (1 + index % 64), 24 + index % 8, pick(0, 64)));
      end else begin
        void'(send(0, 16 + index % 8, 680));
      end
    end
    cycles(6400);
    if (!in_ready_fell) fail("desc_in_ready did not fall with the pool of slice 0 full");
    drain(25000, "pool full");
    for (int index = 0; index < 200; index++) begin
      void'(send(4 * (1 + index % 16), 24 + index % 8, pick(0, 64), 0, 0, 40));
    end
    drain(1000, "after the pool drained");

    // Every pool entry of every slice in use, with time frozen: a pending descriptor on 511 QPs of a slice takes two
    // entries each, and the two left let a descriptor of length 0 pass on the last QP. Two rounds, so that the entries
    // freed by the first are counted again.
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 0, 127, 1);
    end
    for (int round = 0; round < 2; round++) begin
      int probes[SLICE_COUNT];
      cycles(64);
      set_prescaler(65535);
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int number = 0; number < 512; number++) begin
          void'(send(slice + 4 * number, 128 + number % 16, 16));
        end
        for (int number = 0; number < 511; number++) begin
          void'(send(slice + 4 * number, 128 + number % 16, 16));
        end
        probes[slice] = send(slice + 4 * 511, 144, 0);
      end
      wait_offers(20000);
      cycles(600);
      foreach (probes[slice]) begin
        if (!deliver_cycle_of.exists(probes[slice])) begin
          fail($sformatf("round %0d: with 1,022 pool entries of slice %0d in use, a descriptor of length 0 did not pass",
                         round, slice));
        end
      end
      set_prescaler(16);

      // Then appends that take entries as the releases free them, while most lists still hold theirs
      for (int pass = 0; pass < 2 * round; pass++) begin
        for (int number = 0; number < 512; number++) begin
          for (int slice = 0; slice < SLICE_COUNT; slice++) begin
            void'(send(slice + 4 * number, 128 + number % 16, 16));
          end
        end
      end
      drain(20000, "every pool entry in use");
    end

    // One QP that fills its slice's pool holds up all four slices. Tenant 150 at 100 B a tick is left 16,367 B in debt,
    // so descriptors of length 0 on it are held until about 164 ticks on. 511 of them on QP 1000 take 1,023 of the
    // 1,024 entries of slice 0 within about 64 ticks. The held descriptors behind them stop at the slice's issue, in
    // dispatch and then in the tenant stage, and a descriptor for each other slice behind those must wait for the
    // first release on QP 1000.
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      set_profile(slice, 0, RATE_DEFAULT, BURST_DEFAULT);
    end
    set_tenant(150, 800, 1);
    cycles(64);
    void'(send(1, 150, LENGTH_MAX));
    for (int index = 0; index < 511 + 8; index++) begin
      held.push_back(send(1000, 150, 0));
    end
    for (int slice = 1; slice < SLICE_COUNT; slice++) begin
      others[slice] = send(slice + 4 * 300, 151, 64);
    end
    drain(6000, "a full pool on slice 0");
    first_release = -1;
    foreach (held[index]) begin
      if (deliver_cycle_of.exists(held[index]) && (first_release < 0 || deliver_cycle_of[held[index]] < first_release)) begin
        first_release = deliver_cycle_of[held[index]];
      end
    end
    shortest_wait = -1;
    first_other = -1;
    for (int slice = 1; slice < SLICE_COUNT; slice++) begin
      if (!deliver_cycle_of.exists(others[slice]) || first_release < 0) continue;
      if (first_other < 0 || deliver_cycle_of[others[slice]] < first_other) first_other = deliver_cycle_of[others[slice]];
      if (deliver_cycle_of[others[slice]] < first_release) begin
        fail($sformatf("the descriptor for slice %0d left in cycle %0d, %0d cycles after it was taken, ahead of the first release that made room in slice 0 (cycle %0d)",
                       slice, deliver_cycle_of[others[slice]], deliver_cycle_of[others[slice]] - accept_cycle_of[others[slice]],
                       first_release));
      end
      if (shortest_wait < 0 || deliver_cycle_of[others[slice]] - accept_cycle_of[others[slice]] < shortest_wait) begin
        shortest_wait = deliver_cycle_of[others[slice]] - accept_cycle_of[others[slice]];
      end
    end
    $display("FIGURE pool_full_other_slices_wait_cycles %0d", shortest_wait);
    if (first_other >= 0) begin
      note($sformatf("the first descriptor of slices 1 to 3 left %0d cycles after the first release on qp 1000",
                     first_other - first_release));
    end else begin
      fail("no release on qp 1000 or no descriptor of slices 1 to 3 was delivered");
    end

    pool_over_rate();
    pool_pair();
  endtask

  // The descriptor after a stream must take the fast path and a read behind it must find the QP idle
  task automatic expect_idle_after(int qp, int tenant, int gap, string what);
    int tag;
    void'(send(qp, tenant, 64, gap, 0, 0, 13));
    tag = request(0, 2, qp, 0);
    drain(30000, what);
    if (!answers.exists(tag)) begin
      fail($sformatf("%s: no answer to the read of qp %0d", what, qp));
    end else if (answers[tag][19]) begin
      fail($sformatf("%s: qp %0d still pending after the stream, read answered %h", what, qp, answers[tag]));
    end
  endtask

  // Arrivals one every two to six cycles after a debt. Each release of the visit is offered in a free cycle, so the
  // list only drains if an arrival can still find a release of its QP to merge with.
  task automatic debt_sparse();
    set_profile(2, 1, 32000, 500);
    set_qp(402, 1);
    cycles(64);
    void'(send(402, 41, 16000));
    for (int index = 0; index < 1500; index++) begin
      void'(send(402, 42, 64, pick(1, 5)));
    end
    expect_idle_after(402, 42, 3, "sparse arrivals after a debt");
  endtask

  // Held and plain descriptors in turn, two in four cycles. Tenant 45 refills 400 B a tick into a burst of 16 B, so
  // three of its four descriptors in a tick are held for a tick and the QP is visited while it is fed. A held arrival
  // must not make the arrivals behind it wait at the slice, so every word is accepted in the cycle it is offered.
  task automatic debt_held();
    int handles[$];
    longint low_before;
    longint span;
    set_tenant(45, 3200, 1);
    cycles(64);
    low_before = in_ready_low_cycles;
    for (int index = 0; index < 3000; index++) begin
      handles.push_back(send(403, index % 2 == 0 ? 45 : 44, 64, index % 2 == 0 ? 2 : 0));
    end
    wait_offers(20000);
    span = accept_cycle_of[handles[2900]] - accept_cycle_of[handles[100]];
    $display("FIGURE held_turns_in_per_kcycle %0d", 2800 * 1000 / span);
    if (span != 5600 || in_ready_low_cycles != low_before) begin
      fail($sformatf("held and plain descriptors in turn on qp 403 offered at 500 per 1,000 cycles were accepted at %0d (desc_in_ready low in %0d cycles)",
                     2800 * 1000 / span, in_ready_low_cycles - low_before));
    end
    drain(30000, "held and plain in turn");
  endtask

  // A debt of eight ticks at 1,000 B a tick leaves a list longer than one wait reads, so plain appends of the
  // arrivals that do not wait land behind forwarded releases. Forwarding must go on past them.
  task automatic debt_long();
    set_profile(0, 2, 8000, 500);
    set_qp(400, 2);
    cycles(64);
    void'(send(400, 46, 16000));
    for (int index = 0; index < 3000; index++) begin
      void'(send(400, 47, 64, index % 2));
    end
    expect_idle_after(400, 47, 3, "a long list after a debt");
  endtask

  // Two QPs of slice 1 after debts, fed in turn at two in three cycles. The long list of QP 409 keeps its visit's
  // reads coming back, which takes the release queue's room from the visit of QP 405, so arrivals on QP 405 that
  // are let through after a wait append plainly behind its forwarded releases.
  task automatic debt_pair();
    int tag;
    set_profile(1, 2, 8000, 500);
    set_qp(409, 2);
    set_qp(405, 1);
    cycles(64);
    void'(send(409, 48, 16000));
    void'(send(405, 48, 16000));
    for (int index = 0; index < 3000; index++) begin
      void'(send(405, 49, 64, 1));
      void'(send(409, 50, 64));
    end
    void'(send(409, 50, 64, 3, 0, 0, 13));
    expect_idle_after(405, 49, 3, "two lists after debts");
    tag = request(0, 2, 409, 0);
    drain(2000, "read of qp 409");
    if (!answers.exists(tag) || answers[tag][19]) begin
      fail("two lists after debts: qp 409 not idle after the stream");
    end
  endtask

  // Streams after a debt that start and end at every phase of the tick, so that arrivals meet the walk's read of the
  // QP word and the start of each visit in every cycle around it. An append that a visit never hears of would leave
  // its list behind a failed release, with the QP on no wheel slot.
  task automatic debt_phases();
    set_qp(406, 1);
    for (int attempt = 0; attempt < 16; attempt++) begin
      void'(send(406, 41, 16000));
      for (int index = 0; index < 300 + attempt * 3; index++) begin
        void'(send(406, 42, 64, index % 2));
      end
      expect_idle_after(406, 42, 3, $sformatf("stream %0d after a debt", attempt));
      cycles(attempt * 5);
    end
  endtask

  // A held descriptor on a visited QP before the visit has caught up. QP 410 is left eight ticks in debt at 1,000 B a
  // tick and fed at two in three cycles, so its list holds some 85 entries once the debt is repaid, more than one wait
  // of the visit reads. A word on QP 411 empties the 16 B bucket of tenant 45, and the next, on QP 410 and the same
  // tenant, is held for a tick. Each attempt sends that pair later in the stream, across the wait and the rest after
  // it, and the first sends none. The tenant's debt is repaid long before the stream ends, so the list must drain while
  // the QP is fed, as it does for QP 401.
  task automatic debt_held_mid_drain();
    int position;
    set_profile(2, 2, 8000, 500);
    set_qp(410, 2);
    cycles(64);
    for (int attempt = 0; attempt < 7; attempt++) begin
      position = attempt == 0 ? -1 : 80 + 20 * attempt;
      void'(send(410, 46, 16000));
      for (int index = 0; index < 1200; index++) begin
        if (index == position) void'(send(411, 45, 64, 1));
        void'(send(410, index == position ? 45 : 47, 64, index % 2 == 1 && index != position ? 1 : 0));
      end
      expect_idle_after(410, 47, 3, attempt == 0 ? "a stream after a debt"
                                                 : $sformatf("a held descriptor %0d words into a stream after a debt", position));
      cycles(64);
    end
  endtask

  // Rate after recovery from debt, and an arrival right behind a late release
  task automatic test_debt();
    int handles[$];
    int overload_handles[$];
    int first;
    int second;
    int third;
    int control;
    int probe;
    int pending_tag;
    int outstanding_peak;
    bit streaming;
    longint low_before;
    longint low_cycles;
    longint late;
    longint span;
    longint in_rate;
    longint out_rate;

    set_prescaler(16);
    pass_enable = 1;
    check_qp_rates = 1;
    default_max_latency = 4000;
    set_profile(1, 1, 32000, 500);
    set_qp(401, 1);
    cycles(64);

    // A 16,000 B descriptor leaves QP 401 8,000 B in debt, two ticks of its rate. The 64 B descriptors behind it come
    // two in three cycles, 683 B a tick against 4,000 B, so the bucket stays covered once the debt is repaid.
    // A short pool stops dispatch to slice 1, and desc_in_ready falls once the 256-word intake behind it is full, so
    // the port sees a QP that falls about 1,300 descriptors behind. The stream runs 9,000 cycles, long enough for a
    // slice that delivers 430 of the 667 offered per 1,000 cycles to do that within 5,500.
    default_max_latency = 0;
    low_before = in_ready_low_cycles;
    void'(send(401, 40, 16000));
    for (int index = 0; index < 6000; index++) begin
      handles.push_back(send(401, 40, 64, index % 2));
    end

    // The list must have drained by the end of the stream, so the next descriptor takes the fast path and a read
    // right behind it finds the QP idle
    probe = send(401, 40, 64, 0, 0, 0, 13);
    pending_tag = request(0, 2, 401, 0);

    outstanding_peak = 0;
    streaming = 1;
    fork
      while (streaming) begin
        @(negedge clk);
        if (expected_by_qp[401].size() > outstanding_peak) outstanding_peak = expected_by_qp[401].size();
      end
    join_none
    wait_offers(20000);
    low_cycles = in_ready_low_cycles - low_before;
    drain(30000, "recovery");
    streaming = 0;
    default_max_latency = 4000;

    // No shortage at the port
    // Slice 1 holds no other list, and a descriptor between desc_in and desc_out holds at most three of its 1,024 pool
    // entries (an arrival takes two, or three when held, and returns what it does not use). With 340 outstanding and
    // the QP's reserved tail, three entries still stay free, which covers any arrival.
    $display("FIGURE recovery_outstanding_peak %0d", outstanding_peak);
    $display("FIGURE recovery_in_ready_low_cycles %0d", low_cycles);
    if (low_cycles > 0) begin
      fail($sformatf("desc_in_ready was low in %0d cycles with a word offered while qp 401 recovered from debt (peak %0d descriptors outstanding)",
                     low_cycles, outstanding_peak));
    end
    if (outstanding_peak >= 341) begin
      fail($sformatf("qp 401 had %0d descriptors outstanding while it recovered from debt, enough to have run the pool of slice 1 short",
                     outstanding_peak));
    end

    // 5,000 descriptors offered over 7,500 cycles. Their delivery span may differ from that by the change in latency
    // between the first and the last, at most two ticks (the visit period and the tick after cover) and the 13-cycle
    // path, 45 cycles at a prescaler of 16, so 5 per 1,000 cycles either side of the 667 offered. Every one of them
    // must also have been accepted in the cycle it was offered, 7,500 cycles apart.
    if (deliver_cycle_of.exists(handles[500]) && deliver_cycle_of.exists(handles[5500])) begin
      span = deliver_cycle_of[handles[5500]] - deliver_cycle_of[handles[500]];
      out_rate = 5000 * 1000 / span;
      span = accept_cycle_of[handles[5500]] - accept_cycle_of[handles[500]];
      in_rate = 5000 * 1000 / span;
      $display("FIGURE recovery_offered_per_kcycle 667");
      $display("FIGURE recovery_in_per_kcycle %0d", in_rate);
      $display("FIGURE recovery_out_per_kcycle %0d", out_rate);
      if (span != 7500) begin
        fail($sformatf("5,000 descriptors offered over 7,500 cycles were accepted over %0d", span));
      end
      if (out_rate < 667 - 5 || out_rate > 667 + 5) begin
        fail($sformatf("after recovery from debt qp 401 delivers %0d per 1,000 cycles against 667 offered (%0d accepted), outside 5",
                       out_rate, in_rate));
      end
    end else begin
      fail("the descriptors of the recovery window were not delivered");
    end

    if (!answers.exists(pending_tag)) begin
      fail("no answer to the read of qp 401 after the stream");
    end else if (answers[pending_tag][19]) begin
      fail($sformatf("qp 401 still pending after the stream, read answered %h", answers[pending_tag]));
    end

    set_profile(0, 3, 4096, 512);
    set_qp(1024, 3);
    default_max_latency = 0;
    build_overload(overload_handles, 0);
    first = send(1024, 50, 8192);
    second = send(1024, 51, 512);
    wait (deliver_cycle_of.exists(second) || outstanding == 0);
    third = send(1024, 52, 4096);
    control = send(1028, 53, 64);
    drain(12000, "arrival behind a late release");
    if (deliver_cycle_of.exists(third) && deliver_cycle_of.exists(control) &&
        deliver_cycle_of[third] > deliver_cycle_of[control]) begin
      fail($sformatf("the arrival behind a late release on qp 1024 was not covered (left in cycle %0d, after the fast control in cycle %0d)",
                     deliver_cycle_of[third], deliver_cycle_of[control]));
    end

    if (deliver_cycle_of.exists(first) && deliver_cycle_of.exists(second)) begin
      late = (deliver_cycle_of[second] - deliver_cycle_of[first]) / 16 - 1;
      note($sformatf("the release ahead of the refill-credit arrival was about %0d ticks late, the arrival came %0d cycles after it left",
                     late, accept_cycle_of[third] - deliver_cycle_of[second]));
      if (late < 9) note("the visitor was not late enough for the refill-credit case to tell credit from none");
    end

    debt_sparse();
    debt_held();
    debt_long();
    debt_pair();
    debt_phases();
    debt_held_mid_drain();
  endtask

  // Pass beats with every gap, under random settings, traffic, requests and back-pressure
  task automatic test_pass();
    int rate;
    int burst;
    int choice;
    int prescaler;
    pass_enable = 1;
    pass_pattern = 0;
    pass_gap = 0;
    cycles(200);
    pass_enable = 0;
    cycles(20);
    prescaler = pick(16, 40);
    set_prescaler(prescaler);
    pass_enable = 1;
    default_max_latency = 0;
    for (int tenant = 0; tenant < 8; tenant++) begin
      set_tenant(tenant, pick(512, 32767), pick(1, 1023));
    end
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int profile = 1; profile < 4; profile++) begin
        set_profile(slice, profile, pick(512, 32767), pick(1, 1023));
      end
    end
    for (int qp = 0; qp < 64; qp++) begin
      set_qp(qp, pick(0, 3));
    end
    check_qp_rates = 1;
    for (int step = 0; step < 700; step++) begin
      choice = int'($urandom_range(99));
      if (choice < 85) begin
        void'(send(pick(0, 63), pick(0, 7), $urandom_range(99) < 3 ? LENGTH_MAX : pick(0, 600), $urandom_range(99) < 70 ? 0 : pick(1, 4)));
      end else if (choice < 90) begin
        void'(request(pick(0, 2), pick(0, 3), pick(0, 63), 0));
      end else if (choice < 93) begin
        void'(request(1, 3, pick(0, 31) * 4 + pick(0, 3), bucket_data(pick(0, 32767), pick(0, 1023))));
      end else if (choice < 96) begin
        void'(request(1, 2, pick(0, 63), 32'(pick(0, 20))));
      end else begin
        rate = pick(0, 32767);
        burst = pick(0, 1023);
        void'(request(1, 1, pick(0, 7), bucket_data(rate < 512 ? rate + 512 : rate, burst)));
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      cycles(800);
      out_ready_mode = 1;
      out_ready_percent = pick(10, 90);
      cycles(800);
      out_ready_mode = 0;
    end
    watchdog_cycles = cycle + 150000;
    drain(120000, "random traffic");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    apply_reset(16, 0);
    wait_init();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "review": test_review();
      "overload": test_overload();
      "pass": test_pass();
      "tenant": test_tenant();
      "hold": test_hold();
      "pool": test_pool();
      "debt": test_debt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass_enable = 0;
    drain(60000, "end of test");
    cycles(8);
    if (pass_beats_checked == 0 && test_name != "workload") begin
      note("no pass beat was checked");
    end
    $display("cycles %0d, descriptors %0d accepted and %0d delivered, %0d pass beats", cycle, accepted_descriptors,
             delivered_descriptors, pass_beats_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
