class rsb_random;
  // The bench keeps its own generator, so that a run repeats whatever the
  // simulator does with $urandom.
  bit [63:0] state;

  function new(int unsigned seed);
    state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    if (state == 64'd0)
      state = 64'd1;
    void'(next());
    void'(next());
  endfunction

  function bit [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int unsigned below(int unsigned count);
    bit [63:0] value;
    value = next();
    if (count == 0)
      return 0;
    return value[62:31] % count;
  endfunction

  function int span(int low, int high);
    if (high <= low)
      return low;
    return low + int'(below(high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(below(100)) < percent;
  endfunction

  // RESERVED BYTE VALUES
  // Traffic never carries these values, so a byte replaced by one of them is
  // illegal under every reading of the checking rules.
  static function bit [7:0] reserved(int index);
    case (index & 3)
      0: return 8'hA5;
      1: return 8'h5A;
      2: return 8'hC3;
      default: return 8'h3C;
    endcase
  endfunction

  static function bit is_reserved(bit [7:0] value);
    return value == 8'hA5 || value == 8'h5A || value == 8'hC3 || value == 8'h3C;
  endfunction

  static function bit [255:0] clean(bit [255:0] beat);
    for (int lane = 0; lane < 32; lane++)
      if (is_reserved(beat[lane*8 +: 8]))
        beat[lane*8] = ~beat[lane*8];
    return beat;
  endfunction

  function bit [255:0] beat();
    bit [255:0] value;
    for (int word = 0; word < 4; word++)
      value[word*64 +: 64] = next();
    return clean(value);
  endfunction

  function bit [31:0] strobe(int full_percent);
    bit [31:0] value;
    if (chance(full_percent))
      return 32'hFFFF_FFFF;
    value = next();
    case (below(4))
      0: value = value & next();
      1: value = value | next();
      2: value = 32'hFFFF << (below(3) * 8);
      default: ;
    endcase
    return value;
  endfunction
endclass
