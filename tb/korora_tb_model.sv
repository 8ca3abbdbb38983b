// Block format reference for the Korora-EXC testbench

package korora_tb_model;

  localparam int KIND_CODED = 0;
  localparam int KIND_RAW = 1;
  localparam int KIND_MALFORMED = 2;
  localparam int KIND_DAMAGED = 3;

  function automatic int floor_log2(int value);
    int result = 0;
    while ((value >> (result + 1)) != 0) result++;
    return result;
  endfunction

  function automatic logic [7:0] raw_byte(logic [15:0] value);
    return {value[15], value[6:0]};
  endfunction

  // Staging word b of slice i is field (i + b) mod 8 of network beat b
  function automatic int field_of(int slice, int word);
    return (slice + word) % 8;
  endfunction

  class block_model;

    logic [511:0] plain [256];
    logic [511:0] coded [256];
    int coded_length = 0;
    int kind = KIND_CODED;

    int maximum = 0;
    int count [32];
    int slice_count [8][32];
    int frequency [32];
    int cumul [33];
    int bound [8];
    int stream_words [8];

    int decode_symbol [256];
    int decode_bits [256];
    int decode_base [256];
    int encode_next [256];

    logic [63:0] stream [256];
    int position = 0;
    bit overrun = 0;

    function int symbol_of(int exponent);
      int distance = maximum - exponent;
      return (distance <= 30) ? distance : 31;
    endfunction

    function void normalize();
      int total = 0;
      int largest = 0;
      for (int s = 0; s < 32; s++) begin
        if (count[s] == 0) frequency[s] = 0;
        else if (count[s] < 32) frequency[s] = 1;
        else frequency[s] = count[s] / 32;
        total += frequency[s];
        if (count[s] > count[largest]) largest = s;
      end
      frequency[largest] += 256 - total;
    endfunction

    function void build_tables();
      int seen [32];
      cumul[0] = 0;
      for (int s = 0; s < 32; s++) begin
        cumul[s + 1] = cumul[s] + frequency[s];
        seen[s] = 0;
      end
      for (int u = 0; u < 256; u++) begin
        int k = (11 * u) % 256;
        int symbol = 0;
        int state;
        while (symbol < 31 && !(k >= cumul[symbol] && k < cumul[symbol + 1])) symbol++;
        state = frequency[symbol] + seen[symbol];
        decode_symbol[u] = symbol;
        decode_bits[u] = 8 - floor_log2(state);
        decode_base[u] = (state << decode_bits[u]) - 256;
        if (cumul[symbol] + seen[symbol] < 256) encode_next[cumul[symbol] + seen[symbol]] = u;
        seen[symbol]++;
      end
    endfunction

    function void put_bits(longint unsigned value, int width);
      for (int j = 0; j < width; j++) begin
        if (position < 256 * 64) stream[position / 64][position % 64] = value[j];
        else overrun = 1;
        position++;
      end
    endfunction

    function longint unsigned get_bits(int slice, int start, int width);
      longint unsigned value = 0;
      for (int j = 0; j < width; j++) begin
        int bit_position = start + j;
        if (bit_position < 0 || bit_position >= (coded_length - 2) * 64) overrun = 1;
        else value[j] = coded[1 + bit_position / 64][64 * slice + bit_position % 64];
      end
      return value;
    endfunction

    function logic [63:0] staging_word(int slice, int word);
      return plain[word][64 * field_of(slice, word) +: 64];
    endfunction

    // Encode plain into coded
    function void encode();
      int longest = 0;
      bit fits = 1;
      logic [63:0] slice_stream [8][256];
      logic [63:0] trailer [8];

      maximum = 0;
      for (int b = 0; b < 256; b++)
        for (int j = 0; j < 32; j++)
          if (plain[b][16 * j + 7 +: 8] > maximum) maximum = plain[b][16 * j + 7 +: 8];

      for (int s = 0; s < 32; s++) begin
        count[s] = 0;
        for (int i = 0; i < 8; i++) slice_count[i][s] = 0;
      end
      for (int i = 0; i < 8; i++)
        for (int w = 0; w < 256; w++)
          for (int k = 0; k < 4; k++) begin
            int symbol = symbol_of(staging_word(i, w)[16 * k + 7 +: 8]);
            count[symbol]++;
            slice_count[i][symbol]++;
          end

      normalize();
      build_tables();

      for (int i = 0; i < 8; i++) begin
        bound[i] = 8192 + 1;
        for (int s = 0; s < 32; s++)
          if (slice_count[i][s] != 0)
            bound[i] += slice_count[i][s] * (8 - floor_log2(frequency[s])) + ((s == 31) ? 8 * slice_count[i][s] : 0);
        if (bound[i] > 253 * 64) fits = 0;
      end

      for (int i = 0; i < 8; i++) begin
        int state [2][4];
        for (int g = 0; g < 2; g++)
          for (int k = 0; k < 4; k++) state[g][k] = 256;
        for (int w = 0; w < 256; w++) stream[w] = '0;
        position = 0;
        overrun = 0;

        for (int w = 255; w >= 0; w--) begin
          logic [63:0] word = staging_word(i, w);
          logic [31:0] raw_bytes;
          int g = w % 2;
          for (int k = 0; k < 4; k++) raw_bytes[8 * k +: 8] = raw_byte(word[16 * k +: 16]);
          put_bits(raw_bytes, 32);
          for (int k = 0; k < 4; k++) begin
            int exponent = word[16 * k + 7 +: 8];
            int symbol = symbol_of(exponent);
            int f = frequency[symbol];
            int top = 8 - floor_log2(f);
            int bits = (state[g][k] >= (f << top)) ? top : top - 1;
            put_bits(state[g][k] & ((1 << bits) - 1), bits);
            if (symbol == 31) put_bits(exponent, 8);
            state[g][k] = 256 + encode_next[cumul[symbol] + (state[g][k] >> bits) - f];
          end
        end
        put_bits(1, 1);

        stream_words[i] = (position + 63) / 64;
        if (stream_words[i] > longest) longest = stream_words[i];
        for (int w = 0; w < 256; w++) slice_stream[i][w] = stream[w];
        trailer[i] = '0;
        for (int g = 0; g < 2; g++)
          for (int k = 0; k < 4; k++) trailer[i][8 * (4 * g + k) +: 8] = state[g][k] - 256;
      end

      for (int b = 0; b < 256; b++) coded[b] = '0;
      if (!fits) begin
        kind = KIND_RAW;
        coded_length = 256;
        for (int j = 0; j < 256; j++)
          for (int i = 0; i < 8; i++) coded[j][64 * i +: 64] = staging_word(i, 255 - j);
        return;
      end

      kind = KIND_CODED;
      coded_length = longest + 2;
      coded[0][7:0] = 8'h01;
      coded[0][15:8] = maximum;
      for (int s = 0; s < 32; s++) coded[0][16 + 9 * s +: 9] = frequency[s];
      for (int b = 1; b <= longest; b++)
        for (int i = 0; i < 8; i++) coded[b][64 * i +: 64] = slice_stream[i][b - 1];
      for (int i = 0; i < 8; i++) coded[longest + 1][64 * i +: 64] = trailer[i];
    endfunction

    // Decode coded into plain. coded_length counts the beats up to the one
    // with last, so a block longer than 256 beats lost its last on beat 256.
    // A coded block whose stream does not unwind to P = 0 with every state
    // back at 256 is reported as damaged, because its values are not defined.
    function void decode();
      int total = 0;
      bit intact = 1;

      for (int b = 0; b < 256; b++) plain[b] = '0;

      if (coded_length <= 130 || coded_length > 256) begin
        kind = KIND_MALFORMED;
        return;
      end

      if (coded_length == 256) begin
        kind = KIND_RAW;
        for (int b = 0; b < 256; b++)
          for (int i = 0; i < 8; i++) plain[b][64 * field_of(i, b) +: 64] = coded[255 - b][64 * i +: 64];
        return;
      end

      maximum = coded[0][15:8];
      for (int s = 0; s < 32; s++) begin
        frequency[s] = coded[0][16 + 9 * s +: 9];
        total += frequency[s];
      end
      if (coded[0][7:0] != 8'h01 || total != 256) begin
        kind = KIND_MALFORMED;
        return;
      end

      build_tables();
      overrun = 0;
      for (int i = 0; i < 8; i++) begin
        int state [2][4];
        int last_word = -1;
        int top;
        for (int b = 1; b <= coded_length - 2; b++)
          if (coded[b][64 * i +: 64] != 0) last_word = b - 1;
        if (last_word < 0) begin
          intact = 0;
          continue;
        end
        top = 63;
        while (!coded[last_word + 1][64 * i + top]) top--;
        position = 64 * last_word + top;

        for (int g = 0; g < 2; g++)
          for (int k = 0; k < 4; k++) state[g][k] = 256 + coded[coded_length - 1][64 * i + 8 * (4 * g + k) +: 8];

        for (int w = 0; w < 256; w++) begin
          int g = w % 2;
          int length [4];
          int symbol [4];
          int above = 0;
          logic [63:0] word = '0;
          logic [31:0] raw_bytes;
          for (int k = 0; k < 4; k++) begin
            int u = state[g][k] - 256;
            symbol[k] = decode_symbol[u];
            length[k] = decode_bits[u] + ((symbol[k] == 31) ? 8 : 0);
          end
          for (int k = 3; k >= 0; k--) begin
            int u = state[g][k] - 256;
            int start;
            logic [7:0] exponent;
            above += length[k];
            start = position - above;
            state[g][k] = 256 + decode_base[u] + get_bits(i, start, decode_bits[u]);
            if (symbol[k] == 31) exponent = get_bits(i, start + decode_bits[u], 8);
            else exponent = maximum - symbol[k];
            word[16 * k + 7 +: 8] = exponent;
          end
          position = position - 32 - above;
          raw_bytes = get_bits(i, position, 32);
          for (int k = 0; k < 4; k++) begin
            word[16 * k + 15] = raw_bytes[8 * k + 7];
            word[16 * k +: 7] = raw_bytes[8 * k +: 7];
          end
          plain[w][64 * field_of(i, w) +: 64] = word;
        end

        if (position != 0) intact = 0;
        for (int g = 0; g < 2; g++)
          for (int k = 0; k < 4; k++)
            if (state[g][k] != 256) intact = 0;
      end
      kind = (intact && !overrun) ? KIND_CODED : KIND_DAMAGED;
    endfunction

  endclass

endpackage
