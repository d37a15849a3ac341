package tone_model_pkg;

  // GEOMETRY
  localparam int NODES_PER_AXIS  = 9;
  localparam int NODE_COUNT      = 729;
  localparam int BANK_COUNT      = 8;
  localparam int BANK_WORDS      = 128;
  localparam int BIN_COUNT       = 256;
  localparam int CURVE_COUNT     = 6;
  localparam int MAX_KNOTS       = 65;
  localparam int PIPE_LATENCY    = 16;

  // REGISTER MAP
  localparam bit [13:0] ADDR_ID          = 14'h000;
  localparam bit [13:0] ADDR_COMMIT      = 14'h004;
  localparam bit [13:0] ADDR_STATUS      = 14'h008;
  localparam bit [13:0] ADDR_FRAME_COUNT = 14'h00C;
  localparam bit [13:0] ADDR_IRQ_STATUS  = 14'h010;
  localparam bit [13:0] ADDR_IRQ_ENABLE  = 14'h014;
  localparam bit [13:0] ADDR_ROUTE       = 14'h018;
  localparam bit [13:0] ADDR_MATRIX      = 14'h020;
  localparam bit [13:0] ADDR_LUT_INDEX   = 14'h080;
  localparam bit [13:0] ADDR_LUT_SDR     = 14'h084;
  localparam bit [13:0] ADDR_LUT_HDR     = 14'h088;
  localparam bit [13:0] ADDR_HIST        = 14'h400;
  localparam bit [13:0] ADDR_CURVE       = 14'h1000;

  localparam bit [31:0] ID_VALUE     = 32'h5452_0001;
  localparam int        ROUTE_RESET  = 2;

  // Register classes, which decide how an access completes.
  localparam int REG_UNMAPPED   = 0;
  localparam int REG_MISALIGNED = 1;
  localparam int REG_READ_ONLY  = 2;  // a write to ID, STATUS, FRAME_COUNT or HIST
  localparam int REG_BAD_INDEX  = 3;  // a LUT_INDEX write with a field above 8
  localparam int REG_SHADOWED   = 4;  // ROUTE, MATRIX, CURVE and COMMIT writes
  localparam int REG_PLAIN      = 5;

  // ARITHMETIC
  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_extend11(int bits);
    bits = bits & 32'h7FF;
    return (bits >= 1024) ? bits - 2048 : bits;
  endfunction

  function automatic int log2_of(int value);
    int result = 0;
    while ((1 << (result + 1)) <= value) result++;
    return result;
  endfunction

  // COLOR MATRIX
  function automatic int matrix_channel(int matrix[9], int row, int red, int green, int blue);
    int sum;
    sum = matrix[3*row] * red + matrix[3*row+1] * green + matrix[3*row+2] * blue;
    return clip((sum + 128) >>> 8, 0, 65535);
  endfunction

  // LUMINANCE
  function automatic int luminance(int y0, int y1, int y2);
    return (67 * y0 + 174 * y1 + 15 * y2 + 128) >> 8;
  endfunction

  // LOG2 SHAPER
  function automatic int shaper_knot(int index);
    case (index)
      0: return 0;
      1: return 44;
      2: return 82;
      3: return 118;
      4: return 150;
      5: return 179;
      6: return 207;
      7: return 232;
      default: return 256;
    endcase
  endfunction

  function automatic int shaper(int value);
    int exponent, tail, mantissa, index, fraction, step;
    if (value == 0) return 0;
    exponent = 15;
    while (((value >> exponent) & 1) == 0) exponent--;
    tail = (value << (15 - exponent)) & 32'h7FFF;
    mantissa = tail >> 7;
    index = mantissa >> 5;
    fraction = mantissa & 31;
    step = shaper_knot(index + 1) - shaper_knot(index);
    return 256 * exponent + shaper_knot(index) + ((step * fraction + 16) >> 5);
  endfunction

  function automatic int histogram_bin(int luma_code);
    return luma_code >> 4;
  endfunction

  // TONE CURVES
  function automatic int curve_value(int knots[MAX_KNOTS], int segments, int x);
    int shift, index, fraction;
    shift = 10 - log2_of(segments);
    index = x >> shift;
    fraction = x & ((1 << shift) - 1);
    return knots[index] + (((knots[index+1] - knots[index]) * fraction + (1 << (shift - 1))) >>> shift);
  endfunction

  // PACKING
  function automatic bit [31:0] pack_pixel(int red, int green, int blue);
    return {2'b00, blue[9:0], green[9:0], red[9:0]};
  endfunction

  function automatic bit [29:0] pack_node(int red, int green, int blue);
    return {blue[9:0], green[9:0], red[9:0]};
  endfunction

  // 3D LUT
  class tone_lut;
    bit [63:0] word[BANK_COUNT][BANK_WORDS];
    bit        known[BANK_COUNT][BANK_WORDS];

    static function int bank_of(int nr, int ng, int nb);
      return 4 * (nr % 2) + 2 * (ng % 2) + (nb % 2);
    endfunction

    static function int address_of(int nr, int ng, int nb);
      return 25 * (nr >> 1) + 5 * (ng >> 1) + (nb >> 1);
    endfunction

    function void forget();
      foreach (known[k, a]) known[k][a] = 0;
    endfunction

    function tone_lut copy();
      tone_lut result = new();
      result.word = word;
      result.known = known;
      return result;
    endfunction

    function void write_node(int nr, int ng, int nb, bit [29:0] sdr, bit [29:0] hdr);
      word[bank_of(nr, ng, nb)][address_of(nr, ng, nb)] = {4'b0, hdr, sdr};
      known[bank_of(nr, ng, nb)][address_of(nr, ng, nb)] = 1;
    endfunction

    function void forget_node(int position[3]);
      known[bank_of(position[0], position[1], position[2])][address_of(position[0], position[1], position[2])] = 0;
    endfunction

    function bit [63:0] node(int nr, int ng, int nb);
      return word[bank_of(nr, ng, nb)][address_of(nr, ng, nb)];
    endfunction

    function bit node_known(int nr, int ng, int nb);
      return known[bank_of(nr, ng, nb)][address_of(nr, ng, nb)];
    endfunction

    function bit all_known();
      for (int nr = 0; nr < NODES_PER_AXIS; nr++)
        for (int ng = 0; ng < NODES_PER_AXIS; ng++)
          for (int nb = 0; nb < NODES_PER_AXIS; nb++)
            if (!node_known(nr, ng, nb)) return 0;
      return 1;
    endfunction

    // Reads every bank once, picks the four corners by bank and blends each
    // rendition and channel. Returns 0 where a corner was never written.
    function bit interpolate(int code[3], output int sdr[3], output int hdr[3]);
      int node_index[3], fraction[3], offset[3];
      bit [63:0] bank_word[BANK_COUNT];
      bit [63:0] corner[4];
      bit corner_known[BANK_COUNT];
      int axis_a, axis_b, axis_c, bank_v0, bank_v1, bank_v2, bank_v3;
      int fraction_a, fraction_b, fraction_c;
      bit all_corners_known = 1;

      for (int c = 0; c < 3; c++) begin
        node_index[c] = code[c] >> 9;
        fraction[c] = code[c] % 512;
      end

      // one read a bank
      for (int k = 0; k < BANK_COUNT; k++) begin
        offset[0] = ((k >> 2) & 1) ^ (node_index[0] % 2);
        offset[1] = ((k >> 1) & 1) ^ (node_index[1] % 2);
        offset[2] = (k & 1) ^ (node_index[2] % 2);
        bank_word[k] = word[k][address_of(node_index[0] + offset[0],
                                          node_index[1] + offset[1],
                                          node_index[2] + offset[2])];
        corner_known[k] = known[k][address_of(node_index[0] + offset[0],
                                              node_index[1] + offset[1],
                                              node_index[2] + offset[2])];
      end

      // tetrahedron, ties to R then G then B (axis 0 is R, bank bit 4)
      if (fraction[0] >= fraction[1]) begin
        if (fraction[1] >= fraction[2])      begin axis_a = 0; axis_b = 1; axis_c = 2; end
        else if (fraction[0] >= fraction[2]) begin axis_a = 0; axis_b = 2; axis_c = 1; end
        else                                 begin axis_a = 2; axis_b = 0; axis_c = 1; end
      end else begin
        if (fraction[0] >= fraction[2])      begin axis_a = 1; axis_b = 0; axis_c = 2; end
        else if (fraction[1] >= fraction[2]) begin axis_a = 1; axis_b = 2; axis_c = 0; end
        else                                 begin axis_a = 2; axis_b = 1; axis_c = 0; end
      end
      fraction_a = fraction[axis_a];
      fraction_b = fraction[axis_b];
      fraction_c = fraction[axis_c];

      bank_v0 = bank_of(node_index[0], node_index[1], node_index[2]);
      bank_v1 = bank_v0 ^ (4 >> axis_a);
      bank_v2 = bank_v1 ^ (4 >> axis_b);
      bank_v3 = bank_v0 ^ 7;
      corner[0] = bank_word[bank_v0];
      corner[1] = bank_word[bank_v1];
      corner[2] = bank_word[bank_v2];
      corner[3] = bank_word[bank_v3];
      all_corners_known = corner_known[bank_v0] & corner_known[bank_v1] &
                          corner_known[bank_v2] & corner_known[bank_v3];

      for (int field = 0; field < 6; field++) begin
        int n0, n1, n2, n3, value;
        n0 = int'(corner[0][10*field +: 10]);
        n1 = int'(corner[1][10*field +: 10]);
        n2 = int'(corner[2][10*field +: 10]);
        n3 = int'(corner[3][10*field +: 10]);
        value = n0 + (((n1 - n0) * fraction_a + (n2 - n1) * fraction_b +
                       (n3 - n2) * fraction_c + 256) >>> 9);
        if (field < 3) sdr[field] = value;
        else hdr[field - 3] = value;
      end
      return all_corners_known;
    endfunction
  endclass

  // PARAMETER SET
  // One copy of everything that COMMIT moves from shadow to active.
  class tone_params;
    int matrix[9];
    int route;
    int knot[CURVE_COUNT][MAX_KNOTS];
    bit knots_known;

    function new();
      reset_matrix_route();
      knots_known = 0;
      foreach (knot[c, k]) knot[c][k] = 0;
    endfunction

    function void reset_matrix_route();
      foreach (matrix[i]) matrix[i] = (i % 4 == 0) ? 256 : 0;
      route = ROUTE_RESET;
    endfunction

    function tone_params copy();
      tone_params result = new();
      result.matrix = matrix;
      result.route = route;
      result.knot = knot;
      result.knots_known = knots_known;
      return result;
    endfunction

    function bit same_as(tone_params other);
      if (route != other.route || knots_known != other.knots_known) return 0;
      foreach (matrix[i])
        if (matrix[i] != other.matrix[i]) return 0;
      for (int c = 0; c < CURVE_COUNT; c++)
        for (int k = 0; k < MAX_KNOTS; k++)
          if (knot[c][k] != other.knot[c][k]) return 0;
      return 1;
    endfunction
  endclass

  // PIXEL PATH
  // Renders one input pixel with one parameter set. Returns 0 when the
  // result rests on knots or LUT nodes that were never written.
  function automatic bit render_pixel(tone_params params, tone_lut lut, int segments,
                                      bit [47:0] pixel, output bit [31:0] port0,
                                      output bit [31:0] port1, output int bin);
    int red, green, blue, luma;
    int y[3], code[3], sdr[3], hdr[3], sdr_out[3], hdr_out[3];
    bit [31:0] sdr_word, hdr_word;
    bit corners_known;

    red = int'(pixel[15:0]);
    green = int'(pixel[31:16]);
    blue = int'(pixel[47:32]);
    for (int row = 0; row < 3; row++)
      y[row] = matrix_channel(params.matrix, row, red, green, blue);

    luma = luminance(y[0], y[1], y[2]);
    bin = histogram_bin(shaper(luma));
    for (int c = 0; c < 3; c++) code[c] = shaper(y[c]);

    corners_known = lut.interpolate(code, sdr, hdr);

    for (int c = 0; c < 3; c++) begin
      sdr_out[c] = curve_value(params.knot[c], segments, sdr[c]);
      hdr_out[c] = curve_value(params.knot[c+3], segments, hdr[c]);
    end
    sdr_word = pack_pixel(sdr_out[0], sdr_out[1], sdr_out[2]);
    hdr_word = pack_pixel(hdr_out[0], hdr_out[1], hdr_out[2]);
    port0 = params.route[0] ? hdr_word : sdr_word;
    port1 = params.route[1] ? hdr_word : sdr_word;
    return corners_known && params.knots_known;
  endfunction

  // Histogram bin only, for choosing pixels.
  function automatic int pixel_bin(int matrix[9], bit [47:0] pixel);
    int y[3];
    for (int row = 0; row < 3; row++)
      y[row] = matrix_channel(matrix, row, int'(pixel[15:0]), int'(pixel[31:16]),
                              int'(pixel[47:32]));
    return histogram_bin(shaper(luminance(y[0], y[1], y[2])));
  endfunction

  // HISTOGRAM
  // One frame as the idle bank shows it, and the time span in which it is
  // the idle bank's content.
  class hist_frame;
    int unsigned counts[BIN_COUNT];
    realtime idle_from;
    realtime idle_until;
    bit known;
    int number;
  endclass

  // Counts land at the pixel's H0 edge. A swap clears the new bank, which
  // also covers the in-flight pixels that the hardware drops at that edge.
  class tone_hist;
    int unsigned count[2][BIN_COUNT];
    int active_bank;
    int swaps;
    bit irq_flag;
    bit frame_known;
    hist_frame frames[$];
    realtime forever_time = 1.0e18;

    function new();
      reset(0.0);
    endfunction

    function void reset(realtime now);
      hist_frame first = new();
      foreach (count[b, i]) count[b][i] = 0;
      active_bank = 1;
      swaps = 0;
      irq_flag = 0;
      frame_known = 1;
      frames.delete();
      foreach (first.counts[i]) first.counts[i] = 0;
      first.idle_from = now;
      first.idle_until = forever_time;
      first.known = 1;
      first.number = -1;
      frames.push_back(first);
    endfunction

    function int idle_bank();
      return active_bank ^ 1;
    endfunction

    // swap_time is the edge that loads the SOF pixel into H0
    function void add_pixel(bit sof, int bin, bit bin_known, realtime swap_time);
      if (sof) begin
        hist_frame finished = new();
        for (int i = 0; i < BIN_COUNT; i++) finished.counts[i] = count[active_bank][i];
        finished.known = frame_known;
        finished.idle_from = swap_time;
        finished.idle_until = forever_time;
        finished.number = swaps;
        frames[$].idle_until = swap_time;
        frames.push_back(finished);
        if (frames.size() > 16) void'(frames.pop_front());
        active_bank ^= 1;
        for (int i = 0; i < BIN_COUNT; i++) count[active_bank][i] = 0;
        swaps++;
        irq_flag = 1;
        frame_known = 1;
      end
      count[active_bank][bin] = count[active_bank][bin] + 1;
      if (!bin_known) frame_known = 0;
    endfunction

    // Values that a read of one bin may return when the core issues it
    // somewhere between start and done. Returns 0 if any candidate frame is
    // not known, in which case nothing can be checked.
    function bit bin_candidates(int bin, realtime start, realtime done,
                                ref int unsigned values[$]);
      values.delete();
      foreach (frames[i])
        if (frames[i].idle_from <= done && frames[i].idle_until >= start) begin
          if (!frames[i].known) return 0;
          values.push_back(frames[i].counts[bin]);
        end
      return values.size() > 0;
    endfunction

    // Number of swaps seen by a read issued between start and done.
    function void swap_range(realtime start, realtime done, output int low, output int high);
      low = -1;
      high = -1;
      foreach (frames[i])
        if (frames[i].idle_from <= done && frames[i].idle_until >= start) begin
          if (low < 0) low = frames[i].number + 1;
          high = frames[i].number + 1;
        end
    endfunction
  endclass

  // REGISTERS
  class tone_regs;
    tone_params shadow;
    tone_params active;
    bit [31:0] irq_enable;
    int lut_r, lut_g, lut_b;
    bit [29:0] lut_sdr, lut_hdr;
    bit knot_written[CURVE_COUNT][MAX_KNOTS];
    int segments;

    function new(int curve_segments);
      segments = curve_segments;
      shadow = new();
      active = new();
      foreach (knot_written[c, k]) knot_written[c][k] = 0;
      reset_core();
    endfunction

    // The knots have no reset and may change while the core is in reset.
    function void reset_core();
      foreach (knot_written[c, k]) knot_written[c][k] = 0;
      shadow.knots_known = 0;
      active.knots_known = 0;
      shadow.reset_matrix_route();
      active.reset_matrix_route();
      irq_enable = 0;
      lut_r = 0;
      lut_g = 0;
      lut_b = 0;
      lut_sdr = 0;
      lut_hdr = 0;
    endfunction

    function bit knots_complete();
      for (int c = 0; c < CURVE_COUNT; c++)
        for (int k = 0; k <= segments; k++)
          if (!knot_written[c][k]) return 0;
      return 1;
    endfunction

    function int classify(bit [13:0] address, bit write, bit [31:0] data);
      if (address[1:0] != 0) return REG_MISALIGNED;
      if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_FRAME_COUNT)
        return write ? REG_READ_ONLY : REG_PLAIN;
      if (address == ADDR_COMMIT || address == ADDR_ROUTE)
        return write ? REG_SHADOWED : REG_PLAIN;
      if (address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE) return REG_PLAIN;
      if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
        return write ? REG_SHADOWED : REG_PLAIN;
      if (address == ADDR_LUT_INDEX) begin
        if (write && (data[3:0] > 8 || data[7:4] > 8 || data[11:8] > 8)) return REG_BAD_INDEX;
        return REG_PLAIN;
      end
      if (address == ADDR_LUT_SDR || address == ADDR_LUT_HDR) return REG_PLAIN;
      if (address >= ADDR_HIST && address < ADDR_HIST + 4 * BIN_COUNT)
        return write ? REG_READ_ONLY : REG_PLAIN;
      if (address >= ADDR_CURVE && address < ADDR_CURVE + 14'h200 * CURVE_COUNT &&
          int'(address[8:2]) <= segments)
        return write ? REG_SHADOWED : REG_PLAIN;
      return REG_UNMAPPED;
    endfunction

    function int curve_of(bit [13:0] address);
      return int'(address - ADDR_CURVE) >> 9;
    endfunction

    function void advance_index();
      lut_b++;
      if (lut_b == NODES_PER_AXIS) begin
        lut_b = 0;
        lut_g++;
        if (lut_g == NODES_PER_AXIS) begin
          lut_g = 0;
          lut_r++;
          if (lut_r == NODES_PER_AXIS) lut_r = 0;
        end
      end
    endfunction

    // A write that completed without PSLVERR. COMMIT and IRQ_STATUS writes
    // are left to the caller, which keeps the time line of both.
    function void apply_write(bit [13:0] address, bit [31:0] data, tone_lut lut);
      if (address == ADDR_ROUTE) shadow.route = int'(data[1:0]);
      else if (address == ADDR_IRQ_ENABLE) irq_enable = {31'b0, data[0]};
      else if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
        shadow.matrix[int'(address - ADDR_MATRIX) >> 2] = sign_extend11(int'(data[10:0]));
      else if (address == ADDR_LUT_INDEX) begin
        lut_r = int'(data[3:0]);
        lut_g = int'(data[7:4]);
        lut_b = int'(data[11:8]);
      end
      else if (address == ADDR_LUT_SDR) lut_sdr = data[29:0];
      else if (address == ADDR_LUT_HDR) begin
        lut_hdr = data[29:0];
        lut.write_node(lut_r, lut_g, lut_b, lut_sdr, lut_hdr);
        advance_index();
      end
      else if (address >= ADDR_CURVE && address < ADDR_CURVE + 14'h200 * CURVE_COUNT) begin
        shadow.knot[curve_of(address)][int'(address[8:2])] = int'(data[9:0]);
        knot_written[curve_of(address)][int'(address[8:2])] = 1;
        shadow.knots_known = knots_complete();
      end
    endfunction

    // Read value of a register that does not move with the pixel path.
    // Returns 0 for COMMIT, STATUS, FRAME_COUNT, IRQ_STATUS and HIST, which
    // the caller checks against its time lines.
    function bit static_read(bit [13:0] address, output bit [31:0] value, output bit known);
      value = 0;
      known = 1;
      if (address == ADDR_ID) value = ID_VALUE;
      else if (address == ADDR_ROUTE) value = shadow.route;
      else if (address == ADDR_IRQ_ENABLE) value = irq_enable;
      else if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
        value = shadow.matrix[int'(address - ADDR_MATRIX) >> 2] & 32'h7FF;
      else if (address == ADDR_LUT_INDEX) value = (lut_b << 8) | (lut_g << 4) | lut_r;
      else if (address == ADDR_LUT_SDR) value = {2'b0, lut_sdr};
      else if (address == ADDR_LUT_HDR) value = {2'b0, lut_hdr};
      else if (address >= ADDR_CURVE && address < ADDR_CURVE + 14'h200 * CURVE_COUNT) begin
        value = shadow.knot[curve_of(address)][int'(address[8:2])];
        known = knot_written[curve_of(address)][int'(address[8:2])];
      end
      else return 0;
      return 1;
    endfunction

    // The shadow set becomes active with the token pixel.
    function void take_token();
      active = shadow.copy();
    endfunction
  endclass

endpackage
