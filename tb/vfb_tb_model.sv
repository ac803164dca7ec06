package vfb_tb_model;

  // CONFIGURATION SET
  typedef struct {
    int east[8];
    int north[8];
    int gain;
  } config_t;

  // TABLES
  int unsigned sincos[256];
  int unsigned recip[512];

  // Prior and video patterns of the bench
  int prior_offset = 0;
  int video_offset = 0;
  int flat_first = -1;   // lines flat_first..flat_last (modulo 1024) carry flat_value
  int flat_last = -1;
  int flat_value = 0;

  function automatic int round_shift(longint value, int bits);
    return int'((value + (64'sd1 <<< (bits - 1))) >>> bits);
  endfunction

  function automatic int sign12(int value);
    return (value & 12'h800) != 0 ? (value & 12'hfff) - 4096 : (value & 12'hfff);
  endfunction

  function automatic int sign16(int unsigned value);
    return (value & 16'h8000) != 0 ? int'(value & 16'hffff) - 65536 : int'(value & 16'hffff);
  endfunction

  function automatic int unsigned sincos_entry(int i);
    real angle;
    int sine;
    int cosine;
    angle = 2.0 * 3.14159265358979323846 * i / 1024.0;
    sine = int'($floor($sin(angle) * 16384.0 + 0.5));
    cosine = int'($floor($cos(angle) * 16384.0 + 0.5));
    return {cosine[15:0], sine[15:0]};
  endfunction

  function automatic int recip_value(int r);
    real value;
    if (r == 0) return 65535;
    value = $floor(1048576.0 / (2.0 * 3.14159265358979323846 * r) + 0.5);
    if (value > 65535.0) return 65535;
    return int'(value);
  endfunction

  function automatic void build_tables();
    for (int i = 0; i < 256; i++) sincos[i] = sincos_entry(i);
    for (int k = 0; k < 512; k++) begin
      int unsigned low;
      int unsigned high;
      low = recip_value(2 * k);
      high = recip_value(2 * k + 1);
      recip[k] = (high << 16) | low;
    end
  endfunction

  function automatic bit in_flat(int line);
    int from_first;
    int span;
    if (flat_first < 0) return 0;
    from_first = (line - flat_first) & 1023;
    span = (flat_last - flat_first) & 1023;
    return from_first <= span;
  endfunction

  // Prior value of line L, cell r, hypothesis h
  function automatic int prior_value(int line, int r, int h);
    int l;
    l = line & 1023;
    if (in_flat(l)) return flat_value & 255;
    return (l * 23 + r * 5 + h * 41 + ((r * (l + h)) >> 4) + prior_offset) & 255;
  endfunction

  function automatic logic [63:0] prior_word(int line, int r);
    logic [63:0] word;
    for (int h = 0; h < 8; h++) word[8*h +: 8] = 8'(prior_value(line, r, h));
    return word;
  endfunction

  function automatic int video_value(int a, int r);
    return (a * 37 + r * 11 + ((r * r) >> 5) + ((a * r) >> 7) + video_offset) & 255;
  endfunction

  function automatic int sample(int line, int position, int h);
    if (position < 0 || position > 1023) return 0;
    return prior_value(line, position, h);
  endfunction

  // Geometry of one hypothesis
  function automatic void geometry(int a, int east, int north, output int shift, output int coeff);
    int s;
    int c;
    int sin_a;
    int cos_a;
    s = sign16(sincos[a & 255] & 32'hffff);
    c = sign16(sincos[a & 255] >> 16);
    case ((a >> 8) & 3)
      0: begin sin_a = s;  cos_a = c;  end
      1: begin sin_a = c;  cos_a = -s; end
      2: begin sin_a = -s; cos_a = -c; end
      default: begin sin_a = -c; cos_a = s; end
    endcase
    shift = round_shift(longint'(east) * sin_a, 14) + round_shift(longint'(north) * cos_a, 14);
    coeff = round_shift(longint'(east) * cos_a, 14) - round_shift(longint'(north) * sin_a, 14);
  endfunction

  function automatic int recip_of(int r);
    return (r & 1) ? int'(recip[r >> 1] >> 16) : int'(recip[r >> 1] & 32'hffff);
  endfunction

  // One updated byte
  function automatic int update(int a, int r, int x, int east, int north, int gain, int h);
    int d;
    int c;
    int s;
    int pa;
    int la;
    int wa;
    int pr;
    int ir;
    int wr;
    int v[2];
    int p;
    int y;
    geometry(a, east, north, d, c);
    s = round_shift(longint'(c) * recip_of(r), 10);
    if (s < -64) s = -64;
    if (s > 64) s = 64;
    pa = -s;
    la = pa >>> 6;
    wa = pa & 63;
    pr = 64 * r - d;
    ir = pr >>> 6;
    wr = pr & 63;
    for (int k = 0; k < 2; k++) begin
      int line;
      int sample_a;
      int sample_b;
      line = a + la + k;
      sample_a = sample(line, ir, h);
      sample_b = sample(line, ir + 1, h);
      v[k] = sample_a + round_shift(longint'(wr) * (sample_b - sample_a), 6);
    end
    p = v[0] + round_shift(longint'(wa) * (v[1] - v[0]), 6);
    y = p + round_shift(longint'(gain) * (x - p), 8);
    if (y < 0) y = 0;
    if (y > 255) y = 255;
    return y;
  endfunction

  function automatic logic [63:0] record(int a, int r, int x, config_t set);
    logic [63:0] word;
    for (int h = 0; h < 8; h++)
      word[8*h +: 8] = 8'(update(a, r, x, set.east[h], set.north[h], set.gain, h));
    return word;
  endfunction

  function automatic logic [15:0] detection(logic [63:0] word);
    int best;
    int index;
    best = -1;
    index = 0;
    for (int h = 0; h < 8; h++) begin
      if (int'(word[8*h +: 8]) > best) begin
        best = int'(word[8*h +: 8]);
        index = h;
      end
    end
    return {4'd0, best == 255, 3'(index), 8'(best)};
  endfunction

  function automatic config_t zero_set();
    config_t set;
    for (int h = 0; h < 8; h++) begin
      set.east[h] = 0;
      set.north[h] = 0;
    end
    set.gain = 0;
    return set;
  endfunction

  function automatic bit same_set(config_t a, config_t b);
    for (int h = 0; h < 8; h++)
      if (a.east[h] != b.east[h] || a.north[h] != b.north[h]) return 0;
    return a.gain == b.gain;
  endfunction

endpackage
