// Vertex fit reference
package vtx_reference_pkg;

  localparam int MAX_TRACKS = 128;
  localparam int STRIP_LOOP = 32;
  localparam longint DET_MIN = 64'sd1 << 26;

  // Vertex word flags
  localparam int FLAG_EMPTY = 56;
  localparam int FLAG_SINGULAR = 57;
  localparam int FLAG_BUDGET = 58;
  localparam int FLAG_FIT_CAP = 59;
  localparam int FLAG_NO_TLAST = 61;
  localparam int FLAG_OVERFLOW = 62;
  localparam int FLAG_UNCONVERGED = 63;

  // Configuration registers in address order, FIT_BUDGET first in the packed order
  typedef logic [4:0][31:0] settings_t;

  typedef struct packed {
    logic [2:0] count;
    logic [3:0][64:0] words;
    logic [7:0] fits;
    logic [15:0] event_cycles;
    logic budget_stop;
  } result_t;

  typedef struct {
    longint ntx;
    longint nty;
    longint nzx;
    longint nzy;
    longint dt;
    longint dz;
    int res_t;
    int res_z;
  } record_t;

  typedef longint terms_t [9];

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed_shift(longint value, int shift);
    if (shift >= 0) begin
      return value >>> shift;
    end
    return value <<< -shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int bits);
    longint high;
    high = (64'sd1 <<< bits) - 1;
    if (value > high) begin
      return high;
    end
    if (value < 0) begin
      return 0;
    end
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  function automatic longint field(logic [95:0] word, int low, int bits);
    longint value;
    value = longint'(word[low +: 16]);
    value = value & ((64'sd1 <<< bits) - 1);
    if (value >= (64'sd1 <<< (bits - 1))) begin
      value = value - (64'sd1 <<< bits);
    end
    return value;
  endfunction

  // Lane record of a track word
  function automatic record_t lane_record(logic [95:0] word);
    record_t record;
    longint cos_phi;
    longint sin_phi;
    longint cot_theta;
    cos_phi = field(word, 0, 16);
    sin_phi = field(word, 16, 16);
    cot_theta = field(word, 32, 16);
    record.ntx = saturate(round_shift(-sin_phi, 7), 9);
    record.nty = saturate(round_shift(cos_phi, 7), 9);
    record.nzx = saturate(round_shift(-(cot_theta * cos_phi), 19), 10);
    record.nzy = saturate(round_shift(-(cot_theta * sin_phi), 19), 10);
    record.dt = saturate(field(word, 64, 16), 8);
    record.dz = saturate(field(word, 48, 16), 14);
    record.res_t = int'(word[81:80]);
    record.res_z = int'(word[83:82]);
    return record;
  endfunction

  // Information matrix and vector of one track
  function automatic terms_t weight_terms(record_t record);
    terms_t terms;
    longint transverse [3];
    longint longitudinal [3];
    int index;
    transverse = '{record.ntx, record.nty, 0};
    longitudinal = '{record.nzx, record.nzy, 64};
    index = 0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i; j < 3; j++) begin
        terms[index] = ((transverse[i] * transverse[j]) <<< (6 - record.res_t))
                       + round_shift(longitudinal[i] * longitudinal[j], 2 * record.res_z);
        index++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      terms[6 + i] = ((record.dt * transverse[i]) <<< (5 - record.res_t))
                     + round_shift(record.dz * longitudinal[i], 2 + 2 * record.res_z);
    end
    return terms;
  endfunction

  // Fixed-point solve, with singular set when the determinant is below the limit
  function automatic void solve_vertex(terms_t sums, output bit singular, output longint x, output longint y, output longint z);
    longint a [6];
    longint b [3];
    longint c00;
    longint c01;
    longint c02;
    longint c11;
    longint c12;
    longint c22;
    longint det;
    longint numerators [3];
    longint vertex [3];
    longint mantissa;
    longint seed;
    longint correction;
    longint reciprocal;
    int shift;
    int exponent;

    // Normalize
    shift = bit_length(sums[0] | sums[3] | sums[5]) - 22;
    for (int i = 0; i < 6; i++) begin
      a[i] = saturate(signed_shift(sums[i], shift), 24);
    end
    for (int i = 0; i < 3; i++) begin
      b[i] = saturate(signed_shift(sums[6 + i], shift + 5), 24);
    end

    // Cofactors, with a = (a00, a01, a02, a11, a12, a22)
    c00 = saturate((a[3] * a[5] - a[4] * a[4]) >>> 22, 24);
    c01 = saturate((a[2] * a[4] - a[1] * a[5]) >>> 22, 24);
    c02 = saturate((a[1] * a[4] - a[2] * a[3]) >>> 22, 24);
    c11 = saturate((a[0] * a[5] - a[2] * a[2]) >>> 22, 24);
    c12 = saturate((a[1] * a[2] - a[0] * a[4]) >>> 22, 24);
    c22 = saturate((a[0] * a[3] - a[1] * a[1]) >>> 22, 24);

    // Determinant and numerators
    det = a[0] * c00 + a[1] * c01 + a[2] * c02;
    numerators[0] = c00 * b[0] + c01 * b[1] + c02 * b[2];
    numerators[1] = c01 * b[0] + c11 * b[1] + c12 * b[2];
    numerators[2] = c02 * b[0] + c12 * b[1] + c22 * b[2];
    singular = det < DET_MIN;
    x = 0;
    y = 0;
    z = 0;
    if (singular) begin
      return;
    end

    // Reciprocal with one Newton step
    exponent = bit_length(det) - 1;
    mantissa = det >>> (exponent - 23);
    seed = (64'sd1 <<< 24) / (257 + 2 * ((mantissa >>> 16) % 128));
    correction = ((64'sd1 <<< 40) - mantissa * seed) >>> 16;
    reciprocal = (seed * correction) >>> 15;

    // Vertex product and rounding
    for (int i = 0; i < 3; i++) begin
      vertex[i] = (saturate(numerators[i] >>> (exponent - 23), 25) * reciprocal + (64'sd1 <<< 29)) >>> 30;
    end
    x = saturate(vertex[0], 14);
    y = saturate(vertex[1], 14);
    z = saturate(vertex[2], 18);
  endfunction

  function automatic longint chi_square(record_t record, longint x, longint y, longint z);
    longint rt;
    longint rz;
    rt = record.ntx * x + record.nty * y - (record.dt <<< 11);
    rz = record.nzx * x + record.nzy * y + (z <<< 6) - (record.dz <<< 10);
    rt = saturate(rt >>> 7, 16);
    rz = saturate(rz >>> 6, 20);
    return saturate_unsigned(((rt * rt) >>> (4 + record.res_t)) + ((rz * rz) >>> (12 + 2 * record.res_z)), 18);
  endfunction

  // Fit cycles counted from the fit start through fit k's decision
  function automatic int decision_cycles(int fit);
    return 45 + 47 * (fit - 1);
  endfunction

  function automatic logic [63:0] vertex_word(longint x, longint y, longint z, int tracks, int index);
    logic [63:0] word;
    word = '0;
    word[13:0] = 14'(x);
    word[27:14] = 14'(y);
    word[45:28] = 18'(z);
    word[53:46] = 8'(tracks);
    word[55:54] = 2'(index);
    return word;
  endfunction

  // Worst track of the first fit and its chi-square, with worst at -1 for a singular fit
  function automatic void first_worst(logic [95:0] words [$], output int worst, output longint worst_chi2);
    record_t records [$];
    terms_t sums;
    bit singular;
    longint x;
    longint y;
    longint z;
    for (int k = 0; k < 9; k++) begin
      sums[k] = 0;
    end
    foreach (words[i]) begin
      terms_t terms;
      records.push_back(lane_record(words[i]));
      terms = weight_terms(records[i]);
      for (int k = 0; k < 9; k++) begin
        sums[k] += terms[k];
      end
    end
    solve_vertex(sums, singular, x, y, z);
    worst = -1;
    worst_chi2 = -1;
    if (singular) begin
      return;
    end
    foreach (records[i]) begin
      longint chi2;
      chi2 = chi_square(records[i], x, y, z);
      if (chi2 > worst_chi2) begin
        worst = i;
        worst_chi2 = chi2;
      end
    end
  endfunction

  // Fit control of one event
  function automatic result_t fit_event(logic [95:0] words [$], settings_t settings, bit no_tlast, bit overflow);
    result_t result;
    record_t records [$];
    terms_t terms [$];
    terms_t fit_sums;
    terms_t seed_sums;
    bit active [MAX_TRACKS];
    bit seeded [MAX_TRACKS];
    int count;
    int minimum;
    int vertex_cap;
    int fit_cap;
    int budget;
    int fit;
    int active_count;
    int seed_count;
    int stop_flag;
    int vertices;

    count = words.size();
    minimum = (settings[3] > 2) ? int'(settings[3]) : 2;
    vertex_cap = (settings[1] == 0) ? 1 : ((settings[1] > 4) ? 4 : int'(settings[1]));
    fit_cap = (settings[2] == 0) ? 1 : ((settings[2] > 14) ? 14 : int'(settings[2]));
    budget = int'(settings[4]);
    result = '0;
    stop_flag = -1;
    vertices = 0;
    fit = 0;

    // Track terms and the first fit's sums
    foreach (words[i]) begin
      records.push_back(lane_record(words[i]));
      terms.push_back(weight_terms(records[i]));
    end
    for (int k = 0; k < 9; k++) begin
      fit_sums[k] = 0;
      seed_sums[k] = 0;
    end
    for (int i = 0; i < MAX_TRACKS; i++) begin
      active[i] = i < count;
      seeded[i] = 1'b0;
      if (i < count) begin
        for (int k = 0; k < 9; k++) begin
          fit_sums[k] += terms[i][k];
        end
      end
    end
    active_count = count;
    seed_count = 0;

    // Events that are never solved
    if (count >= minimum && decision_cycles(1) > budget) begin
      stop_flag = FLAG_BUDGET;
      result.budget_stop = 1'b1;
    end
    if (count >= minimum && stop_flag < 0) begin
      fit = 1;
      forever begin
        bit singular;
        bit above_cut;
        bit unconverged;
        longint x;
        longint y;
        longint z;
        longint worst_chi2;
        int worst;

        // Solve and pass over the active tracks, lowest index first
        solve_vertex(fit_sums, singular, x, y, z);
        worst = -1;
        worst_chi2 = -1;
        for (int i = 0; i < count; i++) begin
          if (active[i]) begin
            longint chi2;
            chi2 = chi_square(records[i], x, y, z);
            if (chi2 > worst_chi2) begin
              worst = i;
              worst_chi2 = chi2;
            end
          end
        end

        // Strip the worst track while the next fit is allowed
        above_cut = !singular && worst_chi2 > longint'(settings[0]);
        unconverged = 1'b0;
        if (above_cut && active_count - 1 >= minimum) begin
          if (fit + 1 > fit_cap) begin
            stop_flag = FLAG_FIT_CAP;
          end else if (decision_cycles(fit + 1) > budget) begin
            stop_flag = FLAG_BUDGET;
          end else begin
            active[worst] = 1'b0;
            seeded[worst] = 1'b1;
            active_count--;
            seed_count++;
            for (int k = 0; k < 9; k++) begin
              fit_sums[k] -= terms[worst][k];
              seed_sums[k] += terms[worst][k];
            end
            fit++;
            continue;
          end
          unconverged = 1'b1;
        end

        // Reject a vertex that cannot strip below the cut, or close it
        // A rejected vertex takes no index, and its tracks never join a seed.
        if (singular) begin
          result.words[vertices] = {1'b0, vertex_word(0, 0, 0, active_count, vertices)};
          result.words[vertices][FLAG_EMPTY] = 1'b1;
          result.words[vertices][FLAG_SINGULAR] = 1'b1;
          vertices++;
        end else if (!above_cut || unconverged) begin
          result.words[vertices] = {1'b0, vertex_word(x, y, z, active_count, vertices)};
          result.words[vertices][FLAG_UNCONVERGED] = unconverged;
          vertices++;
        end
        if (stop_flag >= 0) begin
          break;
        end

        // Start the next vertex from the seed
        if (vertices < vertex_cap && seed_count >= minimum) begin
          if (fit + 1 > fit_cap) begin
            stop_flag = FLAG_FIT_CAP;
            break;
          end
          if (decision_cycles(fit + 1) > budget) begin
            stop_flag = FLAG_BUDGET;
            break;
          end
          for (int i = 0; i < MAX_TRACKS; i++) begin
            active[i] = seeded[i];
            seeded[i] = 1'b0;
          end
          active_count = seed_count;
          seed_count = 0;
          fit_sums = seed_sums;
          for (int k = 0; k < 9; k++) begin
            seed_sums[k] = 0;
          end
          fit++;
          continue;
        end
        break;
      end
    end

    // Event words and their flags
    if (vertices == 0) begin
      result.words[0] = '0;
      result.words[0][FLAG_EMPTY] = 1'b1;
      vertices = 1;
    end
    for (int i = 0; i < vertices; i++) begin
      if (stop_flag >= 0) begin
        result.words[i][stop_flag] = 1'b1;
      end
      result.words[i][FLAG_NO_TLAST] = no_tlast;
      result.words[i][FLAG_OVERFLOW] = overflow;
    end
    result.words[vertices - 1][64] = 1'b1;
    result.count = 3'(vertices);
    result.fits = 8'(fit);
    result.event_cycles = (fit > 0) ? 16'(decision_cycles(fit)) : 16'd0;
    result.budget_stop = stop_flag == FLAG_BUDGET;
    return result;
  endfunction

endpackage
