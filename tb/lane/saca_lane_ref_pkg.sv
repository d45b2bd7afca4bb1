package saca_lane_ref_pkg;

  typedef int int_array_t[];

  // S = 1, position n-1 is L
  function automatic int_array_t types_of(int_array_t text);
    int n = text.size();
    int_array_t stype = new[n];
    for (int i = n - 1; i >= 0; i--) begin
      if (i == n - 1)
        stype[i] = 0;
      else if (text[i] < text[i + 1])
        stype[i] = 1;
      else if (text[i] > text[i + 1])
        stype[i] = 0;
      else
        stype[i] = stype[i + 1];
    end
    return stype;
  endfunction

  function automatic bit is_lms(int_array_t stype, int i);
    return i > 0 && i < stype.size() && stype[i] == 1 && stype[i - 1] == 0;
  endfunction

  // suffix a < suffix b, a proper prefix being smaller
  function automatic bit suffix_less(int_array_t text, int a, int b);
    int n = text.size();
    while (a < n && b < n) begin
      if (text[a] != text[b])
        return text[a] < text[b];
      a++;
      b++;
    end
    return a == n && b != n;
  endfunction

  function automatic int_array_t suffix_array(int_array_t text);
    int n = text.size();
    int_array_t order = new[n];
    int_array_t merged = new[n];
    for (int i = 0; i < n; i++)
      order[i] = i;
    for (int width = 1; width < n; width *= 2) begin
      for (int left = 0; left < n; left += 2 * width) begin
        int middle = (left + width < n) ? left + width : n;
        int right = (left + 2 * width < n) ? left + 2 * width : n;
        int a = left;
        int b = middle;
        int k = left;
        while (a < middle || b < right) begin
          if (b >= right || (a < middle && !suffix_less(text, order[b], order[a])))
            merged[k++] = order[a++];
          else
            merged[k++] = order[b++];
        end
      end
      for (int i = 0; i < n; i++)
        order[i] = merged[i];
    end
    return order;
  endfunction

  // bucket ends: end_of[c] = number of symbols <= c
  function automatic int_array_t bucket_ends(int_array_t text, int alphabet);
    int_array_t end_of = new[alphabet];
    foreach (end_of[c])
      end_of[c] = 0;
    foreach (text[i])
      end_of[text[i]]++;
    for (int c = 1; c < alphabet; c++)
      end_of[c] += end_of[c - 1];
    return end_of;
  endfunction

  // the lane's first pass: LMS seeds right to left at the tails, then the L and S scans
  function automatic int_array_t first_pass(int_array_t text, int stage);
    int n = text.size();
    int_array_t stype = types_of(text);
    int_array_t end_of = bucket_ends(text, 256);
    int_array_t pointer = new[256];
    int_array_t sa = new[n];
    foreach (sa[i])
      sa[i] = -1;
    foreach (pointer[c])
      pointer[c] = end_of[c];
    for (int i = n - 1; i >= 1; i--) begin
      if (is_lms(stype, i)) begin
        pointer[text[i]]--;
        sa[pointer[text[i]]] = i;
      end
    end
    if (stage == 0)
      return sa;
    induce_l(text, stype, end_of, sa);
    if (stage == 1)
      return sa;
    induce_s(text, stype, end_of, sa);
    return sa;
  endfunction

  function automatic void induce_l(int_array_t text, int_array_t stype, int_array_t end_of, ref int_array_t sa);
    int n = text.size();
    int_array_t pointer = new[256];
    foreach (pointer[c])
      pointer[c] = (c == 0) ? 0 : end_of[c - 1];
    if (n == 0)
      return;
    sa[pointer[text[n - 1]]] = n - 1;
    pointer[text[n - 1]]++;
    for (int i = 0; i < n; i++) begin
      if (sa[i] > 0 && stype[sa[i] - 1] == 0) begin
        int j = sa[i] - 1;
        sa[pointer[text[j]]] = j;
        pointer[text[j]]++;
      end
    end
  endfunction

  function automatic void induce_s(int_array_t text, int_array_t stype, int_array_t end_of, ref int_array_t sa);
    int n = text.size();
    int_array_t pointer = new[256];
    foreach (pointer[c])
      pointer[c] = end_of[c];
    for (int i = n - 1; i >= 0; i--) begin
      if (sa[i] > 0 && stype[sa[i] - 1] == 1) begin
        int j = sa[i] - 1;
        pointer[text[j]]--;
        sa[pointer[text[j]]] = j;
      end
    end
  endfunction

  // text word: T[4w-1] to T[4w+3], types of 4w to 4w+3, two fields
  function automatic logic [63:0] text_word(int_array_t text, int_array_t stype, int_array_t field, int w);
    int n = text.size();
    logic [63:0] word = '0;
    for (int t = 0; t < 5; t++) begin
      int q = 4 * w - 1 + t;
      if (q == -1 && n > 0)
        word[8 * t +: 8] = 8'(text[n - 1]);
      else if (q >= 0 && q < n)
        word[8 * t +: 8] = 8'(text[q]);
    end
    for (int k = 0; k < 4; k++) begin
      int q = 4 * w + k;
      if (q < n) begin
        word[40 + k] = stype[q][0];
        if (is_lms(stype, q))
          word[(k < 2 ? 44 : 54) +: 10] = 10'(field[q]);
      end
    end
    return word;
  endfunction

  // reverse LMS index: 0 for the rightmost LMS position
  function automatic int_array_t reverse_ranks(int_array_t text);
    int n = text.size();
    int_array_t stype = types_of(text);
    int_array_t rank = new[n];
    int count = 0;
    for (int i = n - 1; i >= 0; i--) begin
      rank[i] = 0;
      if (is_lms(stype, i))
        rank[i] = count++;
    end
    return rank;
  endfunction

endpackage
