// Surface format codec for the benches

package txd_codec_pkg;

  // Texels of one subblock are packed as a raw body: pixel i at [32i+31:32i].
  typedef logic [511:0] subblock_t;
  typedef logic [1023:0] pair_t;

  // Widths chosen by the generator for one subblock
  typedef struct packed {
    logic [3:0][3:0] quad;
    logic [3:0][3:0] pixel;
  } widths_t;

  function automatic int quad_of(int i);
    /*verilator no_inline_task*/
    return 2 * ((i / 4) / 2) + ((i % 4) / 2);
  endfunction

  function automatic int bits_for(int value);
    /*verilator no_inline_task*/
    int width;
    width = 0;
    while (value > 0) begin
      width++;
      value = value >> 1;
    end
    return width;
  endfunction

  function automatic int width_eff(logic [3:0] field);
    /*verilator no_inline_task*/
    return field[3] ? 8 : int'(field[2:0]);
  endfunction

  function automatic int component(subblock_t texels, int i, int c);
    /*verilator no_inline_task*/
    return int'(texels[32*i+8*c +: 8]);
  endfunction

  // Encode one subblock; a size over 512 bits gives the raw body
  function automatic void encode(input subblock_t texels, input bit wide_fields, input int unsigned salt,
                                 output pair_t code, output int size, output bit raw);
    /*verilator no_inline_task*/
    int minimum[4];
    int quad_min[4][4];
    int wq[4];
    int wp[4];
    int q_sum;
    int p_sum;
    int pos;
    int delta;
    int largest;
    logic [3:0] field;

    for (int c = 0; c < 4; c++) begin
      minimum[c] = 255;
      for (int j = 0; j < 4; j++)
        quad_min[j][c] = 255;
      for (int i = 0; i < 16; i++) begin
        if (component(texels, i, c) < minimum[c])
          minimum[c] = component(texels, i, c);
        if (component(texels, i, c) < quad_min[quad_of(i)][c])
          quad_min[quad_of(i)][c] = component(texels, i, c);
      end
      largest = 0;
      for (int j = 0; j < 4; j++)
        if (quad_min[j][c] - minimum[c] > largest)
          largest = quad_min[j][c] - minimum[c];
      wq[c] = bits_for(largest);
      largest = 0;
      for (int i = 0; i < 16; i++)
        if (component(texels, i, c) - quad_min[quad_of(i)][c] > largest)
          largest = component(texels, i, c) - quad_min[quad_of(i)][c];
      wp[c] = bits_for(largest);
    end

    q_sum = 0;
    p_sum = 0;
    for (int c = 0; c < 4; c++) begin
      q_sum += wq[c];
      p_sum += wp[c];
    end
    size = 64 + 4 * q_sum + 16 * p_sum;
    code = '0;

    // Store raw past one beat
    if (size > 512) begin
      raw = 1'b1;
      size = 512;
      code[511:0] = texels;
      return;
    end
    raw = 1'b0;

    // Write width fields, a width of 8 optionally as 9..15
    for (int c = 0; c < 4; c++) begin
      field = 4'(wq[c]);
      if (wide_fields && wq[c] == 8)
        field = 4'(8 + ((salt >> (3 * c)) % 8));
      code[8*c +: 4] = field;
      field = 4'(wp[c]);
      if (wide_fields && wp[c] == 8)
        field = 4'(8 + ((salt >> (3 * c + 12)) % 8));
      code[8*c+4 +: 4] = field;
      code[32+8*c +: 8] = 8'(minimum[c]);
    end

    // Pack quad and pixel records
    pos = 64;
    for (int j = 0; j < 4; j++)
      for (int c = 0; c < 4; c++) begin
        delta = quad_min[j][c] - minimum[c];
        for (int b = 0; b < wq[c]; b++)
          code[pos + b] = delta[b];
        pos += wq[c];
      end
    for (int i = 0; i < 16; i++)
      for (int c = 0; c < 4; c++) begin
        delta = component(texels, i, c) - quad_min[quad_of(i)][c];
        for (int b = 0; b < wp[c]; b++)
          code[pos + b] = delta[b];
        pos += wp[c];
      end
  endfunction

  // Decode one subblock starting at bit offset of a body
  function automatic subblock_t decode(input pair_t body, input int offset, input bit raw, output int size);
    /*verilator no_inline_task*/
    subblock_t texels;
    pair_t bits;
    int wq[4];
    int wp[4];
    int q_sum;
    int p_sum;
    int pos;
    int value;
    int qdelta;
    int pdelta;

    bits = body >> offset;
    if (raw) begin
      size = 512;
      return bits[511:0];
    end

    q_sum = 0;
    p_sum = 0;
    for (int c = 0; c < 4; c++) begin
      wq[c] = width_eff(bits[8*c +: 4]);
      wp[c] = width_eff(bits[8*c+4 +: 4]);
      q_sum += wq[c];
      p_sum += wp[c];
    end
    size = 64 + 4 * q_sum + 16 * p_sum;

    texels = '0;
    for (int i = 0; i < 16; i++)
      for (int c = 0; c < 4; c++) begin
        pos = 64 + quad_of(i) * q_sum;
        for (int k = 0; k < c; k++)
          pos += wq[k];
        qdelta = 0;
        for (int b = 0; b < wq[c]; b++)
          qdelta[b] = bits[pos + b];
        pos = 64 + 4 * q_sum + i * p_sum;
        for (int k = 0; k < c; k++)
          pos += wp[k];
        pdelta = 0;
        for (int b = 0; b < wp[c]; b++)
          pdelta[b] = bits[pos + b];
        value = int'(bits[32+8*c +: 8]) + qdelta + pdelta;
        texels[32*i+8*c +: 8] = 8'(value);
      end
    return texels;
  endfunction

  // Decode a pair body into texel-port order: words 0,1 from subblock 2p, words 2,3 from 2p+1
  function automatic pair_t decode_pair(input pair_t body, input logic [1:0] raw);
    /*verilator no_inline_task*/
    subblock_t first;
    subblock_t second;
    int size0;
    int size1;
    first = decode(body, 0, raw[0], size0);
    second = decode(body, size0, raw[1], size1);
    return {second, first};
  endfunction

  // Build texels with exactly the given effective widths
  function automatic subblock_t make_texels(input widths_t widths, input int unsigned seed);
    /*verilator no_inline_task*/
    subblock_t texels;
    int unsigned state;
    int base;
    int quad_span;
    int pixel_span;
    int qdelta[4];
    int pdelta[16];
    int low_quad;
    int high_quad;
    int high_pixel;
    int anchor;
    int wq;
    int wp;

    state = seed * 32'd2654435761 + 32'd12345;
    texels = '0;
    for (int c = 0; c < 4; c++) begin
      wq = int'(widths.quad[c]);
      wp = int'(widths.pixel[c]);
      quad_span = (1 << wq) - 1;
      pixel_span = (1 << wp) - 1;
      state = state * 32'd1103515245 + 32'd12345;
      base = (255 - quad_span - pixel_span) <= 0 ? 0 : int'((state >> 8) % (256 - quad_span - pixel_span));

      // Quad deltas with one at zero and one at the top of the width
      state = state * 32'd1103515245 + 32'd12345;
      low_quad = int'((state >> 16) % 4);
      high_quad = (low_quad + 1 + int'((state >> 20) % 3)) % 4;
      for (int j = 0; j < 4; j++) begin
        state = state * 32'd1103515245 + 32'd12345;
        qdelta[j] = int'((state >> 8) % (quad_span + 1));
      end
      qdelta[low_quad] = 0;
      if (wq > 0)
        qdelta[high_quad] = quad_span;

      // Pixel deltas with a zero in every quad and one at the top
      state = state * 32'd1103515245 + 32'd12345;
      high_pixel = int'((state >> 16) % 16);
      for (int i = 0; i < 16; i++) begin
        state = state * 32'd1103515245 + 32'd12345;
        pdelta[i] = int'((state >> 8) % (pixel_span + 1));
      end
      for (int j = 0; j < 4; j++) begin
        anchor = 8 * (j / 2) + 2 * (j % 2);
        if (anchor == high_pixel)
          anchor++;
        pdelta[anchor] = 0;
      end
      if (wp > 0)
        pdelta[high_pixel] = pixel_span;

      for (int i = 0; i < 16; i++)
        texels[32*i+8*c +: 8] = 8'(base + qdelta[quad_of(i)] + pdelta[i]);
    end
    return texels;
  endfunction

  // Split a total width sum evenly over four components (each 0..8)
  function automatic logic [3:0][3:0] spread(input int total, input int unsigned seed);
    /*verilator no_inline_task*/
    logic [3:0][3:0] result;
    int left;
    int pick;
    result = '0;
    left = total > 32 ? 32 : total;
    pick = int'(seed % 4);
    while (left > 0) begin
      result[pick] = result[pick] + 4'd1;
      left--;
      pick = (pick + 1) % 4;
    end
    return result;
  endfunction

  // Widths for a coded size of exactly 64 + 4*q_total + 16*p_total
  function automatic widths_t widths_for(input int q_total, input int p_total, input int unsigned seed);
    /*verilator no_inline_task*/
    widths_t widths;
    widths.quad = spread(q_total, seed);
    widths.pixel = spread(p_total, seed ^ 32'h5bd1e995);
    return widths;
  endfunction

  // Subblock kinds for the generator
  typedef enum int {HALF, ZERO, RANDOM, SMOOTH, EXACT} kind_t;

  function automatic subblock_t make_subblock(kind_t kind, int q_total, int p_total);
    /*verilator no_inline_task*/
    subblock_t texels;
    pair_t code;
    int size;
    bit raw;
    case (kind)
      ZERO: begin
        texels = '0;
        for (int i = 0; i < 16; i++)
          texels[32*i +: 32] = 32'h5a3c_9612;
      end
      RANDOM: begin
        for (int i = 0; i < 16; i++)
          texels[32*i +: 32] = $urandom;
      end
      SMOOTH: begin
        texels = make_texels(widths_for(int'($urandom_range(24)), int'($urandom_range(28)), $urandom), $urandom);
      end
      EXACT: begin
        texels = make_texels(widths_for(q_total, p_total, $urandom), $urandom);
      end
      default: begin
        // Half size: at most 256 bits, so any pair is one beat
        for (int attempt = 0; attempt < 50; attempt++) begin
          p_total = int'($urandom_range(8));
          q_total = int'($urandom_range((192 - 16 * p_total) / 4 > 32 ? 32 : (192 - 16 * p_total) / 4));
          texels = make_texels(widths_for(q_total, p_total, $urandom), $urandom);
          encode(texels, 1'b0, 0, code, size, raw);
          if (!raw && size <= 256)
            break;
        end
      end
    endcase
    return texels;
  endfunction

  // Coded size of a subblock, 0 when stored raw
  function automatic int size_of(subblock_t texels);
    /*verilator no_inline_task*/
    pair_t code;
    int size;
    bit raw;
    encode(texels, 1'b0, 0, code, size, raw);
    return raw ? 0 : size;
  endfunction

endpackage
