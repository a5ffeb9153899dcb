// Bit-exact reference model of the deinterlacer, one field at a time
package mcdi_model_pkg;

  // labels
  localparam int LABEL_CONSISTENT = 0;
  localparam int LABEL_COVERED    = 1;
  localparam int LABEL_UNCOVERED  = 2;
  localparam int LABEL_UNRELIABLE = 3;

  // source codes
  localparam int SOURCE_BLEND    = 0;
  localparam int SOURCE_PREVIOUS = 1;
  localparam int SOURCE_NEXT     = 2;
  localparam int SOURCE_SPATIAL  = 3;

  localparam int INVALID_COST = 16'hFFFF;

  // planes
  localparam int PLANE_PREV = 0;
  localparam int PLANE_NEXT = 1;
  localparam int PLANE_CUR  = 2;
  localparam int PLANE_OLD  = 3;

  // vector helpers
  function automatic int vector_dy(logic [15:0] vector);
    return int'(signed'(vector[15:8]));
  endfunction

  function automatic int vector_dx(logic [15:0] vector);
    return int'(signed'(vector[7:0]));
  endfunction

  function automatic logic [15:0] make_vector(int dy, int dx);
    logic [7:0] y8, x8;
    y8 = dy[7:0];
    x8 = dx[7:0];
    return {y8, x8};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int distance(logic [15:0] u, logic [15:0] v);
    return magnitude(vector_dx(u) - vector_dx(v)) + magnitude(vector_dy(u) - vector_dy(v));
  endfunction

  function automatic logic [15:0] clamp_predictor(logic [15:0] vector);
    return make_vector(clamp(vector_dy(vector), -5, 5), clamp(vector_dx(vector), -62, 62));
  endfunction

  class mcdi_field_model;

    // configuration
    int width;
    int height;
    bit parity;
    bit first_field;
    logic [15:0] global_vector;
    int still_threshold;
    int agree_threshold;
    int cost_threshold;

    // fields, line-major with 8*width pixels a line
    bit [7:0] cur[];
    bit [7:0] prev[];
    bit [7:0] next[];
    bit [7:0] old[];

    // last field's vectors, block r*width+b
    logic [15:0] last_forward[];
    logic [15:0] last_backward[];

    // results a block
    logic [15:0] forward[];
    logic [15:0] backward[];
    int cost_forward[];
    int cost_backward[];
    int forward_index[];
    int backward_index[];
    int label[];

    // results a pixel pair, in output order
    logic [15:0] pix_data[];
    logic [1:0] pix_source[];

    // statistics
    int label_count[4];
    int source_count[4];
    int forward_predictor_count[6];
    int backward_predictor_count[6];
    int still_count;
    int edge_count;
    int direction_count[3];
    int invalid_count;

    function new(int width, int height);
      this.width = width;
      this.height = height;
      parity = 0;
      first_field = 1;
      global_vector = 16'h0000;
      still_threshold = 6;
      agree_threshold = 2;
      cost_threshold = 2048;
      cur = new[64 * width * height];
      prev = new[64 * width * height];
      next = new[64 * width * height];
      old = new[64 * width * height];
      foreach (cur[i]) begin
        cur[i] = 0;
        prev[i] = 0;
        next[i] = 0;
        old[i] = 0;
      end
      last_forward = new[width * height];
      last_backward = new[width * height];
      foreach (last_forward[i]) begin
        last_forward[i] = 16'h0000;
        last_backward[i] = 16'h0000;
      end
    endfunction

    function int pixels_per_line();
      return 8 * width;
    endfunction

    function int lines();
      return 4 * height;
    endfunction

    function int blocks();
      return width * height;
    endfunction

    // pixel access
    function int pixel(int plane, int x, int y);
      int index;
      if (x < 0 || x >= 8 * width || y < 0 || y >= 4 * height) begin
        $error("model: pixel (%0d, %0d) of plane %0d outside the field", x, y, plane);
        return 0;
      end
      index = y * 8 * width + x;
      case (plane)
        PLANE_PREV: return int'(prev[index]);
        PLANE_NEXT: return int'(next[index]);
        PLANE_CUR:  return int'(cur[index]);
        default:    return int'(old[index]);
      endcase
    endfunction

    function void set_pixel(int plane, int x, int y, int value);
      int index;
      if (x < 0 || x >= 8 * width || y < 0 || y >= 4 * height) return;
      index = y * 8 * width + x;
      case (plane)
        PLANE_PREV: prev[index] = value[7:0];
        PLANE_NEXT: next[index] = value[7:0];
        PLANE_CUR:  cur[index] = value[7:0];
        default:    old[index] = value[7:0];
      endcase
    endfunction

    // predictor list
    function logic [15:0] predictor(int row, int column, int index);
      logic [15:0] vector;
      vector = 16'h0000;
      case (index)
        1: if (column > 0) vector = forward[row * width + column - 1];
        2: vector = global_vector;
        3: if (row > 0) vector = backward[(row - 1) * width + column];
        4: if (column < width - 1 && !first_field) vector = last_forward[row * width + column + 1];
        5: if (row < height - 1 && !first_field) vector = last_backward[(row + 1) * width + column];
        default: vector = 16'h0000;
      endcase
      return clamp_predictor(vector);
    endfunction

    function logic [15:0] candidate(logic [15:0] base, int k);
      return make_vector(vector_dy(base) + k / 5 - 1, vector_dx(base) + k % 5 - 2);
    endfunction

    function bit candidate_valid(int row, int column, logic [15:0] vector);
      int dx, dy;
      dx = magnitude(vector_dx(vector));
      dy = magnitude(vector_dy(vector));
      return (8 * column - dx >= 0) && (8 * column + 7 + dx <= 8 * width - 1) &&
             (4 * row - dy >= 0) && (4 * row + 3 + dy <= 4 * height - 1);
    endfunction

    // both costs of one candidate
    function void score(int row, int column, logic [15:0] vector, output int cost_f, output int cost_b);
      int dx, dy, c, m, q;
      int sad_forward, sad_backward, sad_cross;
      if (!candidate_valid(row, column, vector)) begin
        cost_f = INVALID_COST;
        cost_b = INVALID_COST;
        return;
      end
      dx = vector_dx(vector);
      dy = vector_dy(vector);
      sad_forward = 0;
      sad_backward = 0;
      sad_cross = 0;
      for (int y = 4 * row; y < 4 * row + 4; y++)
        for (int x = 8 * column; x < 8 * column + 8; x++) begin
          c = pixel(PLANE_CUR, x, y);
          m = pixel(PLANE_PREV, x - dx, y - dy);
          q = pixel(PLANE_NEXT, x + dx, y + dy);
          sad_backward += magnitude(c - m);
          sad_forward += magnitude(c - q);
          sad_cross += magnitude(m - q);
        end
      cost_f = sad_forward + sad_cross;
      cost_b = sad_backward + sad_cross;
    endfunction

    // search of one block
    function void search(int row, int column);
      int block, cost_f, cost_b;
      logic [15:0] base, vector;
      block = row * width + column;
      cost_forward[block] = INVALID_COST + 1;
      cost_backward[block] = INVALID_COST + 1;
      for (int p = 0; p < 6; p++) begin
        base = predictor(row, column, p);
        for (int k = 0; k < 15; k++) begin
          vector = candidate(base, k);
          score(row, column, vector, cost_f, cost_b);
          if (cost_f == INVALID_COST) invalid_count++;
          if (cost_f < cost_forward[block]) begin
            cost_forward[block] = cost_f;
            forward[block] = vector;
            forward_index[block] = 15 * p + k;
          end
          if (cost_b < cost_backward[block]) begin
            cost_backward[block] = cost_b;
            backward[block] = vector;
            backward_index[block] = 15 * p + k;
          end
        end
      end
      if (!candidate_valid(row, column, forward[block]) || !candidate_valid(row, column, backward[block]))
        $error("model: block (%0d, %0d) has an invalid winner", row, column);
    endfunction

    // label of one block
    function int classify(int row, int column);
      int block, neighbour, agree_forward, agree_backward;
      int neighbours[$];
      block = row * width + column;
      if ((cost_forward[block] < cost_backward[block] ? cost_forward[block] : cost_backward[block]) > cost_threshold)
        return LABEL_UNRELIABLE;
      if (distance(forward[block], backward[block]) <= agree_threshold)
        return LABEL_CONSISTENT;
      if (column > 0) neighbours.push_back(block - 1);
      if (column < width - 1) neighbours.push_back(block + 1);
      if (row > 0) neighbours.push_back(block - width);
      agree_forward = 0;
      agree_backward = 0;
      foreach (neighbours[i]) begin
        neighbour = neighbours[i];
        if (distance(forward[block], forward[neighbour]) <= agree_threshold) agree_forward++;
        if (distance(backward[block], backward[neighbour]) <= agree_threshold) agree_backward++;
      end
      if (agree_backward > agree_forward) return LABEL_COVERED;
      if (agree_forward > agree_backward) return LABEL_UNCOVERED;
      return cost_backward[block] <= cost_forward[block] ? LABEL_COVERED : LABEL_UNCOVERED;
    endfunction

    // missing pixel of an unreliable block
    function int spatial(int x, int y);
      int above, below, u, w, diff, best_diff, best, result;
      int offsets[3] = '{0, -1, 1};
      if (parity == 0) begin
        above = y;
        below = y + 1 > 4 * height - 1 ? 4 * height - 1 : y + 1;
      end else begin
        above = y - 1 < 0 ? 0 : y - 1;
        below = y;
      end

      // still area
      if (magnitude(pixel(PLANE_CUR, x, above) - pixel(PLANE_OLD, x, above)) <= still_threshold &&
          magnitude(pixel(PLANE_CUR, x, below) - pixel(PLANE_OLD, x, below)) <= still_threshold) begin
        still_count++;
        return pixel(PLANE_PREV, x, y);
      end

      // edge-directed, first least difference
      edge_count++;
      best_diff = 256;
      best = 0;
      result = 0;
      for (int i = 0; i < 3; i++) begin
        u = pixel(PLANE_CUR, clamp(x + offsets[i], 0, 8 * width - 1), above);
        w = pixel(PLANE_CUR, clamp(x - offsets[i], 0, 8 * width - 1), below);
        diff = magnitude(u - w);
        if (diff < best_diff) begin
          best_diff = diff;
          best = i;
          result = (u + w + 1) >> 1;
        end
      end
      direction_count[best]++;
      return result;
    endfunction

    // whole field
    function void run();
      int block, index, value, source, c, m, q;
      logic [15:0] f, b;
      forward = new[blocks()];
      backward = new[blocks()];
      cost_forward = new[blocks()];
      cost_backward = new[blocks()];
      forward_index = new[blocks()];
      backward_index = new[blocks()];
      label = new[blocks()];
      pix_data = new[32 * blocks()];
      pix_source = new[32 * blocks()];
      foreach (label_count[i]) label_count[i] = 0;
      foreach (source_count[i]) source_count[i] = 0;
      foreach (forward_predictor_count[i]) begin
        forward_predictor_count[i] = 0;
        backward_predictor_count[i] = 0;
      end
      foreach (direction_count[i]) direction_count[i] = 0;
      still_count = 0;
      edge_count = 0;
      invalid_count = 0;

      // winners, raster order
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          search(row, column);
          block = row * width + column;
          forward_predictor_count[forward_index[block] / 15]++;
          backward_predictor_count[backward_index[block] / 15]++;
        end

      // labels need the right neighbour
      for (block = 0; block < blocks(); block++) begin
        label[block] = classify(block / width, block % width);
        label_count[label[block]]++;
      end

      // pixel pairs
      index = 0;
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          block = row * width + column;
          f = forward[block];
          b = backward[block];
          for (int y = 4 * row; y < 4 * row + 4; y++)
            for (int x = 8 * column; x < 8 * column + 8; x++) begin
              case (label[block])
                LABEL_CONSISTENT: begin
                  m = pixel(PLANE_PREV, x - vector_dx(b), y - vector_dy(b));
                  q = pixel(PLANE_NEXT, x + vector_dx(f), y + vector_dy(f));
                  value = (m + q + 1) >> 1;
                  source = SOURCE_BLEND;
                end
                LABEL_COVERED: begin
                  value = pixel(PLANE_PREV, x - vector_dx(b), y - vector_dy(b));
                  source = SOURCE_PREVIOUS;
                end
                LABEL_UNCOVERED: begin
                  value = pixel(PLANE_NEXT, x + vector_dx(f), y + vector_dy(f));
                  source = SOURCE_NEXT;
                end
                default: begin
                  value = spatial(x, y);
                  source = SOURCE_SPATIAL;
                end
              endcase
              c = pixel(PLANE_CUR, x, y);
              pix_data[index] = {c[7:0], value[7:0]};
              pix_source[index] = source[1:0];
              source_count[source]++;
              index++;
            end
        end
    endfunction

    // vector word of block i
    function logic [31:0] vector_word(int block);
      return {forward[block], backward[block]};
    endfunction

  endclass

endpackage
