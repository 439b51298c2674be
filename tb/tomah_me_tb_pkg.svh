// Tomah-ME testbench types

package tomah_me_tb_pkg;
  import tomah_model_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         user;
  } beat_t;

  typedef struct {
    longint  early;
    longint  late;
    config_t settings;
  } config_event_t;

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] vector_word(int vx, int vy, int index);
    return {4'(index), 14'(vy), 14'(vx)};
  endfunction

  // Input stream beats
  // These live in a class with methods because a push to an array of queues by a variable index loses
  // entries in the Verilator release in use.
  class stream_record;
    beat_t  beats[$];
    longint cycles[$];
    int     stray_user = -1;

    function void add_beat(beat_t word);
      beats.push_back(word);
    endfunction

    function void add_transfer(longint at);
      cycles.push_back(at);
    endfunction

    function int size();
      return beats.size();
    endfunction

    function beat_t beat(int index);
      return beats[index];
    endfunction

    function void set_last(int index, bit last);
      beats[index].last = last;
    endfunction

    // Put a row start on a beat inside a transfer, which the row start check then allows
    function void set_stray_user(int index);
      beats[index].user = 1'b1;
      stray_user = index;
    endfunction

    // Cycle at which a beat was taken, or -1 before it is
    function longint taken_at(int index);
      return (index < cycles.size()) ? cycles[index] : -1;
    endfunction
  endclass

  // One CTU as sent on the input streams
  class ctu_record;
    int         number;
    int         stream_row;
    int         picture_row;
    int         column;
    bit         first_of_row;
    int         first_beat[3];
    int         last_beat[3];
    longint     first_cu_cycle;
    longint     last_cu_cycle;
    config_t    matched;
    cu_list_t   words;
    ctu_model   model;

    function new(int lanes);
      model = new(lanes);
      first_cu_cycle = 0;
      last_cu_cycle = 0;
    endfunction
  endclass

  // CU beats of one CTU as received
  class received_ctu;
    cu_list_t    words;
    bit          users[$];
    longint      first_cycle;
    longint      last_cycle;
    longint      last_offered_cycle;
    bit          partial;

    function new();
      partial = 0;
      first_cycle = 0;
      last_cycle = 0;
      last_offered_cycle = 0;
    endfunction
  endclass

  typedef enum int {
    STALL_CLEAR,
    STALL_SET,
    STALL_EITHER
  } stall_outcome_t;

  // CU stream stalls and the events that clear CU_STALL
  // Each clk edge is numbered by the bench's cycle count before it. A clear acts at one edge from
  // clear_from to clear_until and removes every stall before clear_below. A write has clear_below equal to
  // clear_from. A core reset can act from its first low edge on, but it removes every stall up to its last
  // one, because the ports are closed before its logic leaves reset.
  class stall_history;
    localparam longint NEVER = 64'sh4000_0000_0000_0000;

    longint run_first[$];
    longint run_last[$];
    longint clear_from[$];
    longint clear_below[$];
    longint clear_until[$];
    bit     clear_maybe[$];
    bit     reset_open;
    int     reset_index;

    function new();
      reset_open = 1'b0;
      reset_index = -1;
    endfunction

    // Note a stall, joining it to a run of stalls on consecutive edges
    function void add_stall(longint at);
      int last = run_last.size() - 1;
      if (last >= 0 && run_last[last] == at - 1) begin
        run_last[last] = at;
      end else begin
        run_first.push_back(at);
        run_last.push_back(at);
      end
    endfunction

    // Note a clear, or one that may not have acted at all
    function void add_clear(longint earliest, longint below, longint latest, bit maybe);
      clear_from.push_back(earliest);
      clear_below.push_back(below);
      clear_until.push_back(latest);
      clear_maybe.push_back(maybe);
    endfunction

    // Note an edge at which the core reset is low
    function void core_reset_edge(longint at);
      if (!reset_open) begin
        add_clear(at, at + 1, at + 1, 1'b0);
        reset_index = clear_from.size() - 1;
        reset_open = 1'b1;
      end else begin
        clear_below[reset_index] = at + 1;
        clear_until[reset_index] = at + 1;
      end
    endfunction

    function void core_reset_end();
      reset_open = 1'b0;
    endfunction

    function longint until_edge(int index);
      return (reset_open && index == reset_index) ? NEVER : clear_until[index];
    endfunction

    // Last stall before an edge, or -NEVER
    function longint last_stall_before(longint at);
      for (int i = run_first.size() - 1; i >= 0; i--) begin
        if (run_first[i] < at) return (run_last[i] < at) ? run_last[i] : at - 1;
      end
      return -NEVER;
    endfunction

    // Latest edge at which a clear may act before a read whose window ends at stop
    function longint latest_clear(longint stop);
      longint latest = -NEVER;
      foreach (clear_from[i]) begin
        if (clear_from[i] < stop && until_edge(i) > latest) latest = until_edge(i);
      end
      return latest;
    endfunction

    // Edge before which every stall was certainly removed ahead of a window that starts at start
    function longint certain_clear(longint start);
      longint below = -NEVER;
      foreach (clear_from[i]) begin
        if (!clear_maybe[i] && until_edge(i) < start && clear_below[i] > below) below = clear_below[i];
      end
      return below;
    endfunction

    // Outcome of a read that acts at one edge from start to stop - 1 and sees the stalls before that edge
    function stall_outcome_t predict(longint start, longint stop);
      longint seen = last_stall_before(start);
      if (seen != -NEVER && seen >= latest_clear(stop)) return STALL_SET;
      if (last_stall_before(stop) < certain_clear(start)) return STALL_CLEAR;
      return STALL_EITHER;
    endfunction

    function string edge_text(longint at);
      return (at == -NEVER) ? "none" : (at == NEVER) ? "open" : $sformatf("%0d", at);
    endfunction

    function string describe(longint start, longint stop);
      return $sformatf({"last stall before the window at edge %s, before its end at %s, ",
                        "latest clear at %s, stalls removed below %s"},
                       edge_text(last_stall_before(start)), edge_text(last_stall_before(stop)),
                       edge_text(latest_clear(stop)), edge_text(certain_clear(start)));
    endfunction
  endclass

  function automatic string outcome_text(stall_outcome_t outcome);
    case (outcome)
      STALL_CLEAR: return "clear";
      STALL_SET: return "set";
      default: return "either";
    endcase
  endfunction

  // Test pictures and vectors
  // Loops over pictures and windows stay in classes, where the simulator compiler neither unrolls them
  // nor copies them into every caller.
  class picture_generator;
    localparam int WIDTH = 256;
    localparam int HEIGHT = 128;

    int          width;
    int          height;
    logic [7:0]  reference[HEIGHT][WIDTH];
    logic [7:0]  source[HEIGHT][WIDTH];
    logic [31:0] vectors[HEIGHT / 4][WIDTH / 4];
    int          motion_x[HEIGHT / 8][WIDTH / 8];
    int          motion_y[HEIGHT / 8][WIDTH / 8];
    int unsigned state;

    function new(int unsigned seed);
      width = WIDTH;
      height = HEIGHT;
      state = (seed == 0) ? 1 : seed;
      foreach (motion_x[r, c]) motion_x[r][c] = 0;
      foreach (motion_y[r, c]) motion_y[r][c] = 0;
    endfunction

    function int unsigned draw();
      state = xorshift(state);
      return state;
    endfunction

    function int draw_range(int low, int high);
      return low + int'(draw() % 32'(high - low + 1));
    endfunction

    function int clamp(int value, int low, int high);
      return (value < low) ? low : (value > high) ? high : value;
    endfunction

    function logic [7:0] reference_pixel(int x, int y);
      return reference[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)];
    endfunction

    function logic [7:0] source_pixel(int x, int y);
      return source[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)];
    endfunction

    // Interpolate a random grid at 4-pixel pitch and add fine noise
    function void make_reference(int picture_width, int picture_height, int contrast);
      int grid[HEIGHT / 4 + 2][WIDTH / 4 + 2];
      width = picture_width;
      height = picture_height;
      foreach (grid[r, c]) grid[r][c] = draw_range(128 - contrast, 128 + contrast);
      foreach (reference[y, x]) begin
        int fx = x % 4;
        int fy = y % 4;
        int value;
        value = ((4 - fx) * (4 - fy) * grid[y / 4][x / 4] + fx * (4 - fy) * grid[y / 4][x / 4 + 1]
               + (4 - fx) * fy * grid[y / 4 + 1][x / 4] + fx * fy * grid[y / 4 + 1][x / 4 + 1]) / 16;
        value += draw_range(-contrast / 24, contrast / 24);
        reference[y][x] = 8'(clamp(value, 0, 255));
      end
    endfunction

    // Move the reference by the motion field and add noise
    function void make_source(int noise);
      foreach (source[y, x]) begin
        int value;
        value = int'(reference_pixel(x + motion_x[y / 8][x / 8], y + motion_y[y / 8][x / 8]));
        value += draw_range(-noise, noise);
        source[y][x] = 8'(clamp(value, 0, 255));
      end
    endfunction

    function void set_motion_region(int x, int y, int size, int vx, int vy);
      for (int row = y / 8; row < (y + size) / 8; row++) begin
        for (int column = x / 8; column < (x + size) / 8; column++) begin
          motion_x[row][column] = vx;
          motion_y[row][column] = vy;
        end
      end
    endfunction

    // Draw motion for each CTU and let a share of the smaller regions move apart
    function void set_motion_random(int range, int change_percent);
      for (int y = 0; y < HEIGHT; y += 64) begin
        for (int x = 0; x < WIDTH; x += 64) begin
          int vx = draw_range(-range, range);
          int vy = draw_range(-range / 2, range / 2);
          set_motion_region(x, y, 64, vx, vy);
          for (int size = 32; size >= 8; size /= 2) begin
            for (int sy = y; sy < y + 64; sy += size) begin
              for (int sx = x; sx < x + 64; sx += size) begin
                if (draw_range(0, 99) < change_percent) begin
                  vx = motion_x[sy / 8][sx / 8] + draw_range(-3, 3);
                  vy = motion_y[sy / 8][sx / 8] + draw_range(-2, 2);
                  set_motion_region(sx, sy, size, vx, vy);
                end
              end
            end
          end
        end
      end
    endfunction

    // Decoder vectors near the true motion with random errors in quarter pixels
    function void make_vectors(int error, int outlier_percent, int index);
      foreach (vectors[by, bx]) begin
        int vx = 4 * motion_x[by / 2][bx / 2] + draw_range(-error, error);
        int vy = 4 * motion_y[by / 2][bx / 2] + draw_range(-error, error);
        if (draw_range(0, 99) < outlier_percent) begin
          vx += draw_range(-64, 64);
          vy += draw_range(-32, 32);
        end
        vectors[by][bx] = vector_word(vx, vy, index);
      end
    endfunction

    function void set_vector_region(int x, int y, int size, int vx, int vy, int error, int index);
      for (int by = y / 4; by < (y + size) / 4; by++) begin
        for (int bx = x / 4; bx < (x + size) / 4; bx++) begin
          int error_x = draw_range(-error, error);
          int error_y = draw_range(-error, error);
          vectors[by][bx] = vector_word(vx + error_x, vy + error_y, index);
        end
      end
    endfunction

    // Repeat four vertical offsets in every 8x8, so that every node of the region has the same spread
    function void set_spread_region(int x, int y, int size, int vx, int vy, int offsets[4]);
      for (int by = y / 4; by < (y + size) / 4; by++) begin
        for (int bx = x / 4; bx < (x + size) / 4; bx++) begin
          vectors[by][bx] = vector_word(vx, vy + offsets[2 * (by % 2) + bx % 2], 0);
        end
      end
    endfunction

    function void set_index_region(int x, int y, int size, int index);
      for (int by = y / 4; by < (y + size) / 4; by++) begin
        for (int bx = x / 4; bx < (x + size) / 4; bx++) vectors[by][bx][31:28] = 4'(index);
      end
    endfunction

    // Mark every 4x4 block outside the picture with another reference index
    function void mark_outside(int index);
      foreach (vectors[by, bx]) begin
        if (4 * bx >= width || 4 * by >= height) vectors[by][bx][31:28] = 4'(index);
      end
    endfunction

    function void shift_vectors(int x, int y, int size, int dx, int dy);
      for (int by = y / 4; by < (y + size) / 4; by++) begin
        for (int bx = x / 4; bx < (x + size) / 4; bx++) begin
          vectors[by][bx] = vector_word(int'($signed(vectors[by][bx][13:0])) + dx,
                                        int'($signed(vectors[by][bx][27:14])) + dy, int'(vectors[by][bx][31:28]));
        end
      end
    endfunction

    // Vectors, source and window of one CTU, in the model's layout
    function void fill_model(ctu_model model, int picture_row, int column);
      foreach (model.vectors[i]) begin
        int bx;
        int by;
        z_to_xy(i, 4, bx, by);
        model.vectors[i] = vectors[16 * picture_row + by][16 * column + bx];
      end
      foreach (model.source[y, x]) model.source[y][x] = source_pixel(64 * column + x, 64 * picture_row + y);
      foreach (model.window[y, x]) model.window[y][x] = reference_pixel(64 * column - 32 + x, 64 * picture_row - 32 + y);
    endfunction

    // Beat 4r + w of strip k holds row r, columns 16w to 16w + 15
    function logic [127:0] strip_beat(int picture_row, int strip, int beat);
      logic [127:0] data = '0;
      for (int p = 0; p < 16; p++) begin
        data[8 * p +: 8] = reference_pixel(64 * strip - 32 + 16 * (beat % 4) + p, 64 * picture_row - 32 + beat / 4);
      end
      return data;
    endfunction

    // Strip k of the CTU row, with the priming flag on its first beat
    function void queue_strip(stream_record reference, int picture_row, int strip, bit priming);
      for (int beat = 0; beat < 512; beat++) begin
        beat_t word;
        word.data = strip_beat(picture_row, strip, beat);
        word.last = (beat == 511);
        word.user = priming && beat == 0;
        reference.add_beat(word);
      end
    endfunction

    // Vector, source and reference beats of one CTU, in stream order
    function void queue_ctu(ctu_record record, stream_record vector_stream, stream_record source_stream,
                            stream_record reference_stream);
      fill_model(record.model, record.picture_row, record.column);

      record.first_beat[0] = vector_stream.size();
      for (int i = 0; i < 256; i++) begin
        beat_t word;
        word.data = 128'(record.model.vectors[i]);
        word.last = (i == 255);
        word.user = record.first_of_row && i == 0;
        vector_stream.add_beat(word);
      end
      record.last_beat[0] = vector_stream.size() - 1;

      record.first_beat[1] = source_stream.size();
      for (int beat = 0; beat < 256; beat++) begin
        beat_t word;
        for (int p = 0; p < 16; p++) word.data[8 * p +: 8] = record.model.source[beat / 4][16 * (beat % 4) + p];
        word.last = (beat == 255);
        word.user = record.first_of_row && beat == 0;
        source_stream.add_beat(word);
      end
      record.last_beat[1] = source_stream.size() - 1;

      record.first_beat[2] = reference_stream.size();
      if (record.first_of_row) begin
        queue_strip(reference_stream, record.picture_row, 0, 1'b1);
        queue_strip(reference_stream, record.picture_row, 1, 1'b0);
      end else begin
        queue_strip(reference_stream, record.picture_row, record.column + 1, 1'b0);
      end
      record.last_beat[2] = reference_stream.size() - 1;
    endfunction
  endclass
endpackage
