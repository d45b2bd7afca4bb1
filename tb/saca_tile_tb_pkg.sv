package saca_tile_tb_pkg;

  localparam int MAX_SYMBOLS = 1024;

  // xorshift64* so that every simulator draws the same sequence
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    // uniform in lo..hi inclusive
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % $unsigned(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real fraction(real lo, real hi);
      return lo + (hi - lo) * real'(next() % 10000) / 10000.0;
    endfunction
  endclass

  // one block as the bench puts it on the ingest wire_bytes
  class Block;
    byte unsigned text[];
    byte unsigned wire_bytes[];
    byte unsigned beat_keep[];
    int beats;
    int pause_after;
    string kind;

    function new();
      pause_after = -1;
      kind = "";
    endfunction
  endclass

  // keep of a last beat with count symbols, junk above the first clear bit when asked
  function automatic byte unsigned last_keep(int count, bit junk, Rng rng);
    byte unsigned keep;
    keep = (count >= 8) ? 8'hFF : byte'((1 << count) - 1);
    if (junk && count < 7)
      keep = keep | byte'((rng.next() << (count + 1)) & 8'hFF);
    return keep;
  endfunction

  // style 0 keeps unused bytes and keep bits zero, style 1 fills them with junk,
  // style 2 also ends a whole-beat block on an extra beat with no symbol
  function automatic Block make_block(byte unsigned text[], int style, Rng rng, string kind = "");
    Block block;
    int length;
    int full;
    int rest;
    int beats;
    bit junk;
    bit extra;

    block = new();
    block.kind = kind;
    length = text.size();
    block.text = text;
    junk = style >= 1;
    full = length / 8;
    rest = length % 8;
    extra = (style == 2) && (rest == 0) && (length > 0);
    if (length == 0)
      beats = 1;
    else if (rest == 0)
      beats = full + (extra ? 1 : 0);
    else
      beats = full + 1;
    block.beats = beats;
    block.wire_bytes = new[beats * 8];
    block.beat_keep = new[beats];
    foreach (block.wire_bytes[k])
      block.wire_bytes[k] = junk ? byte'(rng.next()) : 8'h00;
    foreach (text[k])
      block.wire_bytes[k] = text[k];
    for (int b = 0; b < beats - 1; b++)
      block.beat_keep[b] = junk ? byte'(rng.next()) : 8'hFF;
    if (length == 0 || extra)
      block.beat_keep[beats - 1] = junk ? byte'(rng.next() & 8'hFE) : 8'h00;
    else if (rest == 0)
      block.beat_keep[beats - 1] = 8'hFF;
    else
      block.beat_keep[beats - 1] = last_keep(rest, junk, rng);
    return block;
  endfunction

  // expected egress of one accepted block
  class Expect;
    int serial;
    int length;
    int n;
    bit truncated;
    byte unsigned text[];
    bit [31:0] entries[];
    bit reduced;
    string kind;
  endclass

  function automatic bit suffix_less(const ref byte unsigned text[], input int n, input int a, input int b);
    while (a < n && b < n) begin
      if (text[a] != text[b])
        return text[a] < text[b];
      a++;
      b++;
    end
    return a == n;
  endfunction

  // naive suffix sort: bottom-up merge sort comparing suffixes symbol by symbol
  function automatic void suffix_sort(const ref byte unsigned text[], ref int order[]);
    int n;
    int spare[];
    int width;
    int left;
    int middle;
    int right;
    int i;
    int j;
    int k;

    n = text.size();
    order = new[n];
    spare = new[n];
    foreach (order[k2])
      order[k2] = k2;
    width = 1;
    while (width < n) begin
      left = 0;
      while (left < n) begin
        middle = (left + width < n) ? left + width : n;
        right = (left + 2 * width < n) ? left + 2 * width : n;
        i = left;
        j = middle;
        k = left;
        while (i < middle && j < right) begin
          if (suffix_less(text, n, order[j], order[i])) begin
            spare[k] = order[j];
            j++;
          end else begin
            spare[k] = order[i];
            i++;
          end
          k++;
        end
        while (i < middle) begin
          spare[k] = order[i];
          i++;
          k++;
        end
        while (j < right) begin
          spare[k] = order[j];
          j++;
          k++;
        end
        left = right;
      end
      for (int m = 0; m < n; m++)
        order[m] = spare[m];
      width = width * 2;
    end
  endfunction

  function automatic bit [31:0] make_entry(int index, byte unsigned bwt, bit sentinel, bit truncated);
    bit [31:0] entry;
    entry = '0;
    entry[9:0] = index[9:0];
    entry[17:10] = bwt;
    entry[18] = sentinel;
    entry[19] = truncated;
    entry[31] = 1'b1;
    return entry;
  endfunction

  function automatic void reference(Expect expect_block);
    int order[];
    int n;
    int index;

    n = expect_block.n;
    expect_block.entries = new[n];
    if (n == 0)
      return;
    expect_block.reduced = names_repeat(expect_block.text);
    suffix_sort(expect_block.text, order);
    for (int k = 0; k < n; k++) begin
      index = order[k];
      expect_block.entries[k] = make_entry(index,
                                           index > 0 ? expect_block.text[index - 1] : expect_block.text[n - 1],
                                           index == 0, expect_block.truncated);
    end
  endfunction

  // whether two LMS substrings of the block are equal, which makes the lane send its reduced string
  function automatic bit names_repeat(const ref byte unsigned text[]);
    int n;
    bit s_type[];
    int starts[$];
    bit seen[string];
    string key;
    int finish;

    n = text.size();
    if (n < 3)
      return 0;
    s_type = new[n];
    s_type[n - 1] = 0;
    for (int i = n - 2; i >= 0; i--)
      s_type[i] = text[i] < text[i + 1] || (text[i] == text[i + 1] && s_type[i + 1]);
    for (int i = 1; i < n; i++)
      if (s_type[i] && !s_type[i - 1])
        starts.push_back(i);

    // the last substring runs into the sentinel and is unique
    for (int k = 0; k + 1 < starts.size(); k++) begin
      key = "";
      finish = starts[k + 1];
      for (int i = starts[k]; i <= finish; i++)
        key = {key, $sformatf("%02x", text[i])};
      if (seen.exists(key))
        return 1;
      seen[key] = 1;
    end
    return 0;
  endfunction

  // Inverts the transform read from the received entries alone, so that the sentinel
  // convention is checked independently of the reference sort. Returns "" when the
  // entries give back the block's text.
  function automatic string invert_bwt(const ref bit [31:0] entries[], const ref byte unsigned text[]);
    int n;
    int last[];
    int preceding[];
    int count[257];
    int first[257];
    int row;
    int sentinels;
    int symbol;

    n = text.size();
    if (entries.size() != n)
      return $sformatf("%0d entries for %0d symbols", entries.size(), n);
    if (n == 0)
      return "";
    last = new[n + 1];
    preceding = new[n + 1];
    sentinels = 0;
    last[0] = -1;
    for (int k = 0; k < n; k++) begin
      if (entries[k][18]) begin
        sentinels++;
        last[0] = int'(entries[k][17:10]) + 1;
        last[k + 1] = 0;
      end else begin
        last[k + 1] = int'(entries[k][17:10]) + 1;
      end
    end
    if (sentinels != 1)
      return $sformatf("%0d entries carry the sentinel flag", sentinels);
    for (int c = 0; c < 257; c++)
      count[c] = 0;
    for (int r = 0; r <= n; r++) begin
      preceding[r] = count[last[r]];
      count[last[r]]++;
    end
    first[0] = 0;
    for (int c = 1; c < 257; c++)
      first[c] = first[c - 1] + count[c - 1];
    row = 0;
    for (int k = n - 1; k >= 0; k--) begin
      symbol = last[row];
      if (symbol == 0)
        return $sformatf("sentinel reached after %0d of %0d symbols", n - 1 - k, n);
      if (byte'(symbol - 1) != text[k])
        return $sformatf("inverse transform gives 0x%02x at position %0d, block has 0x%02x", symbol - 1, k, text[k]);
      row = first[symbol] + preceding[row];
    end
    if (last[row] != 0)
      return "inverse transform does not close on the sentinel";
    return "";
  endfunction

  // Blocks in flight from the port events alone, by clk edge number, and the value of
  // STATUS bit 24 that a read sampled at edge S gives. A block counts at S when one of its
  // beats came before S, no core reset came between that beat and S, and its out_last beat
  // was taken at S-2 or later, or not yet.
  class PortEvents;
    longint first_beat[$];
    longint last_beat[$];
    longint out_last[$];
    bit discarded[$];
    longint resets[$];
    bit receiving;

    function new();
      receiving = 0;
    endfunction

    function void beat(longint edge_number, bit last);
      if (!receiving) begin
        first_beat.push_back(edge_number);
        last_beat.push_back(-1);
        out_last.push_back(-1);
        discarded.push_back(0);
        receiving = 1;
      end
      if (last) begin
        last_beat[last_beat.size() - 1] = edge_number;
        receiving = 0;
      end
    endfunction

    // blocks leave in arrival order
    function void block_out(longint edge_number);
      foreach (first_beat[b])
        if (out_last[b] < 0 && !discarded[b]) begin
          out_last[b] = edge_number;
          return;
        end
    endfunction

    // the edge at which the synchronized core reset is asserted, after that edge's transfers
    function void core_reset(longint edge_number);
      foreach (first_beat[b])
        if (out_last[b] < 0)
          discarded[b] = 1;
      resets.push_back(edge_number);
      receiving = 0;
    endfunction

    function bit counts_at(int b, longint sample);
      if (first_beat[b] >= sample)
        return 0;
      foreach (resets[r])
        if (resets[r] >= first_beat[b] && resets[r] < sample)
          return 0;
      return out_last[b] < 0 || out_last[b] >= sample - 2;
    endfunction

    function bit idle_at(longint sample);
      foreach (first_beat[b])
        if (counts_at(b, sample))
          return 0;
      return 1;
    endfunction

    // 0 when IDLE reads low at every edge from first to last, 1 when high at every one, 2 otherwise
    function int idle_over(longint first, longint last);
      bit low;
      bit high;
      low = 0;
      high = 0;
      for (longint sample = first; sample <= last; sample++)
        if (idle_at(sample))
          high = 1;
        else
          low = 1;
      return low && !high ? 0 : high && !low ? 1 : 2;
    endfunction

    // the blocks that count at S, or else the last one whose out_last beat was taken
    function string describe(longint sample);
      string text;
      int latest;
      text = "";
      latest = -1;
      foreach (first_beat[b]) begin
        if (counts_at(b, sample))
          text = {text, $sformatf(" block %0d: beats at %0d to %0d, out_last at %0d;", b, first_beat[b], last_beat[b],
                                  out_last[b])};
        else if (out_last[b] >= 0 && out_last[b] < sample)
          latest = b;
      end
      if (text == "" && latest >= 0)
        text = $sformatf(" none in flight, the last out_last at %0d (block %0d, beats at %0d to %0d);", out_last[latest],
                         latest, first_beat[latest], last_beat[latest]);
      if (resets.size() != 0)
        text = {text, $sformatf(" last core reset at %0d", resets[resets.size() - 1])};
      return text;
    endfunction
  endclass

  // text generators

  function automatic byte unsigned base_of(int code);
    case (code & 3)
      0: return "A";
      1: return "C";
      2: return "G";
      default: return "T";
    endcase
  endfunction

  function automatic void genomic_typical(ref byte unsigned text[], input int n, Rng rng);
    int k;
    int run;
    byte unsigned base;
    text = new[n];
    k = 0;
    while (k < n) begin
      base = base_of(rng.range(0, 3));
      run = rng.chance(6) ? rng.range(3, 9) : 1;
      for (int r = 0; r < run && k < n; r++) begin
        text[k] = base;
        k++;
      end
    end
  endfunction

  // homopolymers, short tandem repeats, gaps of N and plain stretches
  function automatic void genomic_run_heavy(ref byte unsigned text[], input int n, Rng rng);
    int k;
    int length;
    int period;
    byte unsigned unit[8];
    text = new[n];
    k = 0;
    while (k < n) begin
      case (rng.range(0, 4))
        0: begin
          unit[0] = base_of(rng.range(0, 3));
          length = rng.range(8, 60);
          for (int r = 0; r < length && k < n; r++) begin
            text[k] = unit[0];
            k++;
          end
        end
        1: begin
          period = rng.range(2, 6);
          for (int p = 0; p < period; p++)
            unit[p] = base_of(rng.range(0, 3));
          length = rng.range(10, 80);
          for (int r = 0; r < length && k < n; r++) begin
            text[k] = unit[r % period];
            k++;
          end
        end
        2: begin
          length = rng.chance(30) ? rng.range(10, 100) : 0;
          for (int r = 0; r < length && k < n; r++) begin
            text[k] = "N";
            k++;
          end
        end
        default: begin
          length = rng.range(10, 80);
          for (int r = 0; r < length && k < n; r++) begin
            text[k] = base_of(rng.range(0, 3));
            k++;
          end
        end
      endcase
    end
  endfunction

  // copies of a few repeat units with point changes, so LMS substring names repeat
  function automatic void genomic_repetitive(ref byte unsigned text[], input int n, Rng rng);
    byte unsigned units[3][96];
    int unit_length[3];
    int which;
    int k;
    text = new[n];
    for (int u = 0; u < 3; u++) begin
      unit_length[u] = rng.range(12, 90);
      for (int m = 0; m < unit_length[u]; m++)
        units[u][m] = base_of(rng.range(0, 3));
    end
    k = 0;
    while (k < n) begin
      which = rng.chance(70) ? 0 : rng.range(1, 2);
      for (int m = 0; m < unit_length[which] && k < n; m++) begin
        text[k] = rng.chance(2) ? base_of(rng.range(0, 3)) : units[which][m];
        k++;
      end
    end
  endfunction

  function automatic string word_of(int code);
    case (code % 48)
      0: return "the";
      1: return "of";
      2: return "and";
      3: return "to";
      4: return "in";
      5: return "a";
      6: return "is";
      7: return "that";
      8: return "for";
      9: return "it";
      10: return "as";
      11: return "was";
      12: return "with";
      13: return "be";
      14: return "by";
      15: return "on";
      16: return "not";
      17: return "this";
      18: return "are";
      19: return "or";
      20: return "from";
      21: return "which";
      22: return "record";
      23: return "block";
      24: return "archive";
      25: return "index";
      26: return "sorted";
      27: return "message";
      28: return "between";
      29: return "number";
      30: return "system";
      31: return "order";
      32: return "letters";
      33: return "table";
      34: return "entry";
      35: return "value";
      36: return "under";
      37: return "while";
      38: return "there";
      39: return "where";
      40: return "river";
      41: return "station";
      42: return "morning";
      43: return "government";
      44: return "committee";
      45: return "history";
      46: return "second";
      default: return "within";
    endcase
  endfunction

  // words, capitals, punctuation and line ends, with a zero-padded tail when tail > 0
  function automatic void archive_text(ref byte unsigned text[], input int n, input int tail, Rng rng);
    string word;
    bit sentence_start;
    int k;
    int limit;
    text = new[n];
    limit = n - tail;
    k = 0;
    sentence_start = 1;
    while (k < limit) begin
      word = word_of(rng.range(0, 47));
      for (int c = 0; c < word.len() && k < limit; c++) begin
        text[k] = (sentence_start && c == 0) ? byte'(word[c] - 8'h20) : byte'(word[c]);
        k++;
      end
      sentence_start = 0;
      if (k < limit && rng.chance(8)) begin
        text[k] = rng.chance(70) ? "." : ";";
        k++;
        sentence_start = 1;
      end else if (k < limit && rng.chance(6)) begin
        text[k] = ",";
        k++;
      end
      if (k < limit) begin
        text[k] = rng.chance(5) ? 8'h0A : " ";
        k++;
      end
    end
    while (k < n) begin
      text[k] = 8'h00;
      k++;
    end
  endfunction

  function automatic void random_bytes(ref byte unsigned text[], input int n, input int letters, Rng rng);
    int low;
    text = new[n];
    low = rng.range(0, 256 - letters);
    foreach (text[k])
      text[k] = byte'(low + rng.range(0, letters - 1));
  endfunction

  function automatic void repeat_text(ref byte unsigned text[], input int n, input string unit);
    text = new[n];
    foreach (text[k])
      text[k] = unit[k % unit.len()];
  endfunction

  // Units of AB repeated 8 to 12 times, closed by AAB, AAC or ABB and drawn at random. The
  // reduced string then holds equal LMS substrings of more than eight names, followed by
  // different contexts, so their order is decided beyond the substrings themselves.
  function automatic void nested_units(ref byte unsigned text[], input int n, Rng rng);
    string unit;
    int k;
    text = new[n];
    k = 0;
    while (k < n) begin
      unit = "";
      repeat (rng.range(8, 12))
        unit = {unit, "AB"};
      case (rng.range(0, 2))
        0: unit = {unit, "AAB"};
        1: unit = {unit, "AAC"};
        default: unit = {unit, "ABB"};
      endcase
      for (int c = 0; c < unit.len() && k < n; c++) begin
        text[k] = unit[c];
        k++;
      end
    end
  endfunction

  // Low and high bytes in turn, an LMS position at every other symbol, with copies of earlier
  // stretches in about percent of the draws. Rare copies leave most of the 511 names distinct
  // but still repeat some, so the deeper levels of the reduced string are large.
  function automatic void alternating_copies(ref byte unsigned text[], input int n, input int percent, Rng rng);
    int k;
    int from;
    int length;
    text = new[n];
    k = 0;
    while (k < n) begin
      if (k > 40 && rng.chance(percent)) begin
        from = rng.range(0, k - 20) & ~1;
        length = 2 * rng.range(3, 8);
        for (int c = 0; c < length && k < n; c++) begin
          text[k] = text[from + c];
          k++;
        end
      end else begin
        text[k] = byte'(rng.range(8'h00, 8'h7F));
        if (k + 1 < n)
          text[k + 1] = byte'(rng.range(8'h80, 8'hFF));
        k += 2;
      end
    end
  endfunction

  function automatic void fill_text(ref byte unsigned text[], input int n, input byte unsigned symbol);
    text = new[n];
    foreach (text[k])
      text[k] = symbol;
  endfunction

  function automatic void from_string(ref byte unsigned text[], input string value);
    text = new[value.len()];
    foreach (text[k])
      text[k] = value[k];
  endfunction

  // block makers


  function automatic Block genomic_block(int n, int kind, Rng rng);
    byte unsigned text[];
    case (kind)
      0: genomic_typical(text, n, rng);
      1: genomic_run_heavy(text, n, rng);
      default: genomic_repetitive(text, n, rng);
    endcase
    return make_block(text, rng.range(0, 2), rng, kind == 0 ? "genomic" : kind == 1 ? "run-heavy" : "repetitive");
  endfunction

  function automatic Block random_block(int n, Rng rng);
    byte unsigned text[];
    int letters;
    case (rng.range(0, 4))
      0: letters = 2;
      1: letters = 3;
      2: letters = 4;
      3: letters = 20;
      default: letters = 256;
    endcase
    random_bytes(text, n, letters, rng);
    return make_block(text, rng.range(0, 2), rng, "random");
  endfunction

  function automatic Block archive_block(int n, Rng rng);
    byte unsigned text[];
    archive_text(text, n, rng.chance(50) ? rng.range(1, n / 3) : 0, rng);
    return make_block(text, rng.range(0, 2), rng, "archive");
  endfunction

  function automatic Block mixed_block(int n, Rng rng);
    case (rng.range(0, 3))
      0: return genomic_block(n, rng.range(0, 2), rng);
      1: return archive_block(n, rng);
      default: return random_block(n, rng);
    endcase
  endfunction

  function automatic int mixed_length(Rng rng);
    case (rng.range(0, 5))
      0: return rng.range(0, 16);
      1: return rng.range(17, 200);
      2: return rng.range(200, 700);
      default: return rng.range(900, 1024);
    endcase
  endfunction

endpackage
