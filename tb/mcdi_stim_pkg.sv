// Field scenes, fetch beat order and bench bookkeeping for mcdi_tb
package mcdi_stim_pkg;
  import mcdi_model_pkg::*;

  // fetch tags
  localparam logic [2:0] TAG_PREV = 3'd0;
  localparam logic [2:0] TAG_NEXT = 3'd1;
  localparam logic [2:0] TAG_CUR  = 3'd2;
  localparam logic [2:0] TAG_OLD  = 3'd3;
  localparam logic [2:0] TAG_VEC  = 3'd4;

  typedef struct packed {
    logic [2:0] tag;
    logic [63:0] data;
  } beat_t;

  // own generator, so a run repeats in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int seed);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // random helpers
  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [15:0] random_vector(int max_dy, int max_dx);
    return make_vector(random_range(-max_dy, max_dy), random_range(-max_dx, max_dx));
  endfunction

  // any 16-bit value, mostly beyond the clamp
  function automatic logic [15:0] wild_vector();
    logic [15:0] value;
    value = 16'(random32());
    case (random32() % 6)
      0: value = 16'h8080;
      1: value = 16'h7F7F;
      2: value = make_vector(random_range(-5, 5), chance(50) ? 63 : -63);
      3: value = make_vector(chance(50) ? 6 : -6, random_range(-62, 62));
      default: ;
    endcase
    return value;
  endfunction

  // seeded texture over the whole plane
  function automatic int hash(int seed, int x, int y);
    int unsigned h;
    h = 32'(seed) * 32'h9E3779B1 ^ 32'(x) * 32'h85EBCA77 ^ 32'(y) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return int'(h & 32'hFF);
  endfunction

  // smooth 0 is noise, 1 to 3 blotches with less noise, 4 a ramp where many candidates tie
  function automatic int texture(int seed, int x, int y, int smooth);
    int coarse;
    if (smooth == 0) return hash(seed, x, y);
    if (smooth >= 4) return ((seed & 255) + ((x * (((seed >>> 4) & 3) + 1)) >>> 2) + y + (hash(seed, x, y) >> 6)) & 255;
    coarse = (hash(seed + 1, x >>> 2, y >>> 1) + hash(seed + 1, (x + 2) >>> 2, (y + 1) >>> 1)) >> 1;
    return clamp(coarse + (hash(seed, x, y) >> smooth) - (128 >> smooth), 0, 255);
  endfunction

  class mcdi_scene;

    // whole field moved by one vector
    static function void shift(mcdi_field_model model, int seed, int dy, int dx, int smooth);
      for (int y = 0; y < model.lines(); y++)
        for (int x = 0; x < model.pixels_per_line(); x++) begin
          model.set_pixel(PLANE_CUR, x, y, texture(seed, x, y, smooth));
          model.set_pixel(PLANE_PREV, x, y, texture(seed, x + dx, y + dy, smooth));
          model.set_pixel(PLANE_NEXT, x, y, texture(seed, x - dx, y - dy, smooth));
          model.set_pixel(PLANE_OLD, x, y, texture(seed, x + 2 * dx, y + 2 * dy, smooth));
        end
    endfunction

    // prev at p - backward and next at p + forward copy cur
    static function void paint_block(mcdi_field_model model, int row, int column, logic [15:0] backward,
                                     logic [15:0] forward, int jitter, int still);
      int c, first_line, last_line;
      for (int y = 4 * row; y < 4 * row + 4; y++)
        for (int x = 8 * column; x < 8 * column + 8; x++) begin
          c = model.pixel(PLANE_CUR, x, y);
          model.set_pixel(PLANE_PREV, x - vector_dx(backward), y - vector_dy(backward),
                          clamp(c + random_range(-jitter, jitter), 0, 255));
          model.set_pixel(PLANE_NEXT, x + vector_dx(forward), y + vector_dy(forward),
                          clamp(c + random_range(-jitter, jitter), 0, 255));
        end

      // old close to cur around each missing line
      if (still > 0) begin
        first_line = 4 * row - 1;
        last_line = 4 * row + 4;
        for (int y = first_line; y <= last_line; y++)
          for (int x = 8 * column; x < 8 * column + 8; x++)
            if (y >= 0 && y < model.lines()) begin
              c = model.pixel(PLANE_CUR, x, y);
              if (still == 1 || chance(50))
                model.set_pixel(PLANE_OLD, x, y, clamp(c + random_range(-model.still_threshold,
                                                                        model.still_threshold), 0, 255));
              else
                model.set_pixel(PLANE_OLD, x, y, c ^ 8'h80);
            end
      end
    endfunction

    // cur with edges in random directions, for the edge-directed path
    static function void edges(mcdi_field_model model, int seed, int row, int column);
      int slope, level_a, level_b, x0;
      slope = random_range(-1, 1);
      level_a = random_range(0, 255);
      level_b = random_range(0, 255);
      x0 = random_range(1, 6);
      for (int y = 4 * row - 1; y <= 4 * row + 4; y++)
        for (int x = 8 * column; x < 8 * column + 8; x++)
          if (y >= 0 && y < model.lines())
            model.set_pixel(PLANE_CUR, x, y, (x - 8 * column) > x0 + slope * (y - 4 * row) ? level_a : level_b);
    endfunction

    // blocks of mixed kinds: motion, occlusion, still, noise and edges
    static function void mosaic(mcdi_field_model model, int seed, int max_dy, int max_dx,
                                ref logic [15:0] motion_backward[], ref logic [15:0] motion_forward[]);
      int kind, smooth, block, jitter;
      logic [15:0] region;
      smooth = random_range(0, 4);
      shift(model, seed, 0, 0, smooth);
      for (int y = 0; y < model.lines(); y++)
        for (int x = 0; x < model.pixels_per_line(); x++) begin
          model.set_pixel(PLANE_PREV, x, y, texture(seed + 5, x, y, smooth));
          model.set_pixel(PLANE_NEXT, x, y, texture(seed + 7, x, y, smooth));
          model.set_pixel(PLANE_OLD, x, y, texture(seed + 9, x, y, smooth));
        end
      motion_backward = new[model.blocks()];
      motion_forward = new[model.blocks()];
      region = random_vector(max_dy, max_dx);
      for (int row = 0; row < model.height; row++)
        for (int column = 0; column < model.width; column++) begin
          block = row * model.width + column;
          if (chance(20)) region = chance(50) ? random_vector(1, 2) : random_vector(chance(60) ? 0 : max_dy, max_dx);
          kind = random_range(0, 11);
          case (kind)
            0, 1, 2, 3, 4: begin
              motion_backward[block] = region;
              motion_forward[block] = region;
            end
            5: begin
              motion_backward[block] = region;
              motion_forward[block] = random_vector(max_dy, max_dx);
            end
            6: begin
              motion_backward[block] = random_vector(max_dy, max_dx);
              motion_forward[block] = region;
            end
            7, 8: begin
              motion_backward[block] = 16'h0000;
              motion_forward[block] = 16'h0000;
            end
            default: begin
              motion_backward[block] = random_vector(max_dy, max_dx);
              motion_forward[block] = random_vector(max_dy, max_dx);
            end
          endcase
          if (kind == 9 || kind == 11) edges(model, seed, row, column);
          jitter = chance(20) ? random_range(0, 40) : random_range(0, 2);
          if (kind != 11) paint_block(model, row, column, motion_backward[block], motion_forward[block], jitter, 0);
          if (kind == 7 || kind == 8) paint_block(model, row, column, 16'h0000, 16'h0000, 255, kind - 6);
        end
    endfunction

  endclass

  // one field's fetch stream
  class mcdi_fetch_plan;
    beat_t beats[$];

    static function logic [63:0] pixels(mcdi_field_model model, int plane, int group, int line);
      logic [63:0] data;
      int y;
      y = clamp(line, 0, model.lines() - 1);
      for (int k = 0; k < 8; k++) data[8 * k +: 8] = 8'(model.pixel(plane, 8 * group + k, y));
      return data;
    endfunction

    static function logic [63:0] vectors(mcdi_field_model model, int row, int column);
      logic [63:0] data;
      data[63:32] = random32();
      if (row < model.height) data[31:0] = {model.last_backward[row * model.width + column],
                                            model.last_forward[row * model.width + column]};
      else data[31:0] = random32();
      return data;
    endfunction

    // interleave: 0 in table order, 1 random merge, 2 destinations reversed
    function void build(mcdi_field_model model, int interleave);
      int counts[5] = '{16, 16, 5, 5, 1};
      int order[$];
      int used[5];
      int first, pick, swap;
      beats.delete();
      for (int g = 0; g < model.width; g++) beats.push_back('{TAG_VEC, vectors(model, 0, g)});
      for (int r = 0; r < model.height; r++)
        for (int g = 0; g < model.width; g++) begin
          order.delete();
          for (int d = 0; d < 5; d++)
            for (int i = 0; i < counts[interleave == 2 ? 4 - d : d]; i++) order.push_back(interleave == 2 ? 4 - d : d);
          if (interleave == 1)
            for (int i = order.size() - 1; i > 0; i--) begin
              pick = random_range(0, i);
              swap = order[i];
              order[i] = order[pick];
              order[pick] = swap;
            end
          foreach (used[d]) used[d] = 0;
          first = model.parity ? 4 * r - 1 : 4 * r;
          foreach (order[i]) begin
            case (order[i])
              0: beats.push_back('{TAG_PREV, pixels(model, PLANE_PREV, g, 4 * r - 6 + used[0])});
              1: beats.push_back('{TAG_NEXT, pixels(model, PLANE_NEXT, g, 4 * r - 6 + used[1])});
              2: beats.push_back('{TAG_CUR, pixels(model, PLANE_CUR, g, first + used[2])});
              3: beats.push_back('{TAG_OLD, pixels(model, PLANE_OLD, g, first + used[3])});
              default: beats.push_back('{TAG_VEC, vectors(model, r + 1, g)});
            endcase
            used[order[i]]++;
          end
        end
      if (beats.size() != model.width + 43 * model.width * model.height)
        $error("fetch plan: %0d beats for a %0d x %0d field", beats.size(), model.width, model.height);
    endfunction
  endclass

  // one field from START to its last output
  class mcdi_job;
    int id;
    mcdi_field_model model;
    mcdi_fetch_plan plan;
    int beats_taken;
    int pix_sent;
    int vec_sent;
    bit started;
    bit complete;
    bit aborted;
    bit tentative;
    longint accept_fab;
    longint first_beat_fab;
    longint complete_fab;
    longint first_beat_core;
    longint last_pix_core;
    longint tentative_core;

    function new(int id, int width, int height, bit parity);
      this.id = id;
      model = new(width, height);
      model.parity = parity;
      plan = new();
      beats_taken = 0;
      pix_sent = 0;
      vec_sent = 0;
      started = 0;
      complete = 0;
      aborted = 0;
      tentative = 0;
      accept_fab = -1;
      first_beat_fab = -1;
      complete_fab = -1;
      first_beat_core = -1;
      last_pix_core = -1;
      tentative_core = -1;
    endfunction

    function int total_beats();
      return plan.beats.size();
    endfunction

    function bit outputs_done();
      return pix_sent == 32 * model.blocks() && vec_sent == model.blocks();
    endfunction
  endclass

  // W1C status bit whose set events land within a latency
  class sticky_bit;
    longint set_time[$];
    bit set_certain[$];
    longint clear_time;
    int latency;

    function new(int latency);
      this.latency = latency;
      clear_time = -1000;
    endfunction

    function void set(longint now, bit certain);
      set_time.push_back(now);
      set_certain.push_back(certain);
    endfunction

    function void clear(longint now);
      clear_time = now;
    endfunction

    // 0, 1, or 2 when unknown, for a read whose address phase ends at cycle now
    function int expect_at(longint now);
      int result;
      result = 0;
      foreach (set_time[i]) begin
        if (set_time[i] + latency < clear_time) continue;
        if (set_time[i] > now + 2) continue;
        if (set_time[i] <= clear_time || set_time[i] + latency >= now || !set_certain[i]) begin
          if (result == 0) result = 2;
        end else result = 1;
      end
      return result;
    endfunction
  endclass

  // hand-worked cases for the model
  function automatic int model_selftest();
    mcdi_field_model model;
    int errors, block;
    logic [15:0] truth;
    errors = 0;

    // known shift reached through the global predictor
    model = new(6, 4);
    model.first_field = 1;
    truth = make_vector(1, 3);
    model.global_vector = truth;
    mcdi_scene::shift(model, 7, 1, 3, 0);
    model.run();
    for (int r = 1; r < 3; r++)
      for (int b = 1; b < 5; b++) begin
        block = r * 6 + b;
        if (model.forward[block] !== truth || model.backward[block] !== truth ||
            model.cost_forward[block] != 0 || model.label[block] != LABEL_CONSISTENT) begin
          $error("model selftest: block (%0d, %0d) gives %h/%h cost %0d label %0d", r, b,
                 model.forward[block], model.backward[block], model.cost_forward[block], model.label[block]);
          errors++;
        end
        for (int i = 0; i < 32; i++)
          if (model.pix_data[32 * block + i][7:0] !== model.pix_data[32 * block + i][15:8]) begin
            $error("model selftest: block %0d pixel %0d blend %h", block, i, model.pix_data[32 * block + i]);
            errors++;
          end
      end

    // edge blocks never take the out-of-field shift
    for (int b = 0; b < 6; b++)
      if (model.forward[b] === truth) begin
        $error("model selftest: top block %0d took an out-of-field vector", b);
        errors++;
      end
    if (model.candidate_valid(0, 0, make_vector(0, -1)) || !model.candidate_valid(0, 0, 16'h0000) ||
        model.candidate_valid(3, 2, make_vector(1, 0)) || !model.candidate_valid(1, 1, make_vector(-4, 8)) ||
        model.candidate_valid(1, 1, make_vector(-4, 9)) || model.candidate_valid(1, 5, make_vector(0, 1))) begin
      $error("model selftest: candidate validity");
      errors++;
    end

    // predictor clamp and candidate order
    if (clamp_predictor(16'h8080) !== make_vector(-5, -62) || clamp_predictor(16'h7F7F) !== make_vector(5, 62) ||
        model.candidate(make_vector(5, 62), 14) !== make_vector(6, 64) ||
        model.candidate(make_vector(-5, -62), 0) !== make_vector(-6, -64)) begin
      $error("model selftest: clamp or candidate order");
      errors++;
    end

    // label rules on set winners
    model.width = 3;
    model.height = 2;
    model.cost_threshold = 2048;
    model.agree_threshold = 2;
    model.forward = new[6];
    model.backward = new[6];
    model.cost_forward = new[6];
    model.cost_backward = new[6];
    foreach (model.forward[i]) begin
      model.forward[i] = make_vector(0, 3);
      model.backward[i] = make_vector(0, 3);
      model.cost_forward[i] = 300;
      model.cost_backward[i] = 310;
    end
    if (model.classify(1, 1) != LABEL_CONSISTENT) errors++;
    model.cost_forward[4] = 2049;
    model.cost_backward[4] = 2050;
    if (model.classify(1, 1) != LABEL_UNRELIABLE) errors++;
    model.cost_forward[4] = 2048;
    model.forward[4] = make_vector(1, 5);
    if (model.classify(1, 1) != LABEL_COVERED) errors++;
    model.backward[4] = make_vector(-2, -9);
    model.cost_forward[4] = 100;
    model.cost_backward[4] = 100;
    if (model.classify(1, 1) != LABEL_COVERED) errors++;
    model.cost_backward[4] = 101;
    if (model.classify(1, 1) != LABEL_UNCOVERED) errors++;
    model.forward[3] = make_vector(1, 4);
    if (model.classify(1, 1) != LABEL_UNCOVERED) errors++;
    model.backward[5] = make_vector(-2, -8);
    model.backward[1] = make_vector(-1, -9);
    if (model.classify(1, 1) != LABEL_COVERED) errors++;
    if (errors != 0) $error("model selftest: label rules");
    return errors;
  endfunction

endpackage
