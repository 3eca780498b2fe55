// =============================================================================
// dsf_ref_pkg.sv    Reference RS encoder for the testbenches
// =============================================================================

`timescale 1ns/1ps

package dsf_ref_pkg;

  // ---------------------------------------------------------------------------
  // Format
  // ---------------------------------------------------------------------------

  localparam int TRACKS            = 16;
  localparam int ROWS              = 48;
  localparam int DATA_ROWS         = 40;
  localparam int COLUMNS           = 58;
  localparam int WORDS_PER_SET     = DATA_ROWS * COLUMNS;   // 2,320
  localparam int HALFWORDS_PER_SET = 4 * WORDS_PER_SET;     // 9,280
  localparam int ROW_DATA_BYTES    = 8 * COLUMNS;           // 464
  localparam int ROW_BYTES         = 480;
  localparam int ROW_BITS          = 8 * ROW_BYTES;         // 3,840
  localparam int ROWS_PER_TRACK    = ROWS / TRACKS;         // 3
  localparam int TRACK_BYTES       = ROWS_PER_TRACK * ROW_BYTES;
  localparam int SET_CYCLES        = ROWS_PER_TRACK * ROW_BITS;   // 11,520
  localparam int PARITY_BYTES      = 8;

  typedef byte unsigned row_bytes_t   [ROWS][ROW_BYTES];
  typedef byte unsigned track_bytes_t [TRACKS][TRACK_BYTES];
  typedef byte unsigned parity_t      [PARITY_BYTES];

  // ---------------------------------------------------------------------------
  // GF(256) with p(x) = x^8+x^4+x^3+x^2+1
  // ---------------------------------------------------------------------------

  byte unsigned gf_exp [512];
  byte unsigned gf_log [256];
  byte unsigned generator [PARITY_BYTES + 1];
  byte unsigned generator_product [PARITY_BYTES][256];
  bit           tables_ready = 0;

  // Loop lengths held in variables, so that a simulator does not unroll the
  // loops over a whole sub data set
  int           row_count;
  int           data_row_count;
  int           track_count;

  function automatic byte unsigned gf_multiply(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic void build_tables();
    int unsigned value;
    byte unsigned next [PARITY_BYTES + 1];

    // Power and logarithm tables
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = byte'(value);
      gf_log[value] = byte'(i);
      value = value << 1;
      if (value & 32'h100)
        value = value ^ 32'h11D;
    end
    for (int i = 255; i < 512; i++)
      gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;

    // Generator (x + alpha^0) ... (x + alpha^7), coefficient i of x^i
    foreach (generator[i])
      generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < PARITY_BYTES; root++) begin
      for (int i = 0; i <= PARITY_BYTES; i++) begin
        next[i] = gf_multiply(generator[i], gf_exp[root]);
        if (i > 0)
          next[i] = next[i] ^ generator[i - 1];
      end
      generator = next;
    end

    // Products with each generator coefficient
    for (int i = 0; i < PARITY_BYTES; i++)
      for (int symbol = 0; symbol < 256; symbol++)
        generator_product[i][symbol] = gf_multiply(generator[i], byte'(symbol));

    row_count      = ROWS;
    data_row_count = DATA_ROWS;
    track_count    = TRACKS;
    tables_ready   = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // RS parity register
  // ---------------------------------------------------------------------------

  // parity[i] is the remainder coefficient p(i); the first symbol shifted in
  // has the highest degree.
  function automatic void parity_clear(ref parity_t parity);
    foreach (parity[i])
      parity[i] = 0;
  endfunction

  function automatic void parity_step(ref parity_t parity, input byte unsigned symbol);
    byte unsigned feedback;

    feedback = symbol ^ parity[PARITY_BYTES - 1];
    for (int i = PARITY_BYTES - 1; i > 0; i--)
      parity[i] = parity[i - 1] ^ generator_product[i][feedback];
    parity[0] = generator_product[0][feedback];
  endfunction

  // ---------------------------------------------------------------------------
  // Sub data set encoder
  // ---------------------------------------------------------------------------

  function automatic byte unsigned word_byte(longint unsigned word, int lane);
    return byte'(word >> (56 - 8 * lane));
  endfunction

  // Rows 0 to 39 from the words, rows 40 to 47 from the outer code, and the
  // inner parity of every row.
  function automatic void encode_rows(const ref longint unsigned words [$], input int first,
                                      ref row_bytes_t rows);
    parity_t outer;
    parity_t inner_a;
    parity_t inner_b;

    if (!tables_ready)
      build_tables();

    // Data rows
    for (int row = 0; row < data_row_count; row++)
      for (int position = 0; position < ROW_DATA_BYTES; position++)
        rows[row][position] = word_byte(words[first + COLUMNS * row + position / 8], position % 8);

    // Outer code down each byte column
    for (int position = 0; position < ROW_DATA_BYTES; position++) begin
      parity_clear(outer);
      for (int row = 0; row < data_row_count; row++)
        parity_step(outer, rows[row][position]);
      for (int i = 0; i < PARITY_BYTES; i++)
        rows[DATA_ROWS + i][position] = outer[PARITY_BYTES - 1 - i];
    end

    // Inner code, two interleaved codewords a row
    for (int row = 0; row < row_count; row++) begin
      parity_clear(inner_a);
      parity_clear(inner_b);
      for (int position = 0; position < ROW_DATA_BYTES; position += 2) begin
        parity_step(inner_a, rows[row][position]);
        parity_step(inner_b, rows[row][position + 1]);
      end
      for (int i = 0; i < PARITY_BYTES; i++) begin
        rows[row][ROW_DATA_BYTES + 2 * i]     = inner_a[PARITY_BYTES - 1 - i];
        rows[row][ROW_DATA_BYTES + 2 * i + 1] = inner_b[PARITY_BYTES - 1 - i];
      end
    end
  endfunction

  // One row on its track: 58 words, then the interleaved inner parity
  typedef byte unsigned track_row_t [ROW_BYTES];

  function automatic void encode_row(const ref longint unsigned words [$], input int first,
                                     ref track_row_t row);
    parity_t inner_a;
    parity_t inner_b;

    if (!tables_ready)
      build_tables();
    for (int position = 0; position < ROW_DATA_BYTES; position++)
      row[position] = word_byte(words[first + position / 8], position % 8);
    parity_clear(inner_a);
    parity_clear(inner_b);
    for (int position = 0; position < ROW_DATA_BYTES; position += 2) begin
      parity_step(inner_a, row[position]);
      parity_step(inner_b, row[position + 1]);
    end
    for (int i = 0; i < PARITY_BYTES; i++) begin
      row[ROW_DATA_BYTES + 2 * i]     = inner_a[PARITY_BYTES - 1 - i];
      row[ROW_DATA_BYTES + 2 * i + 1] = inner_b[PARITY_BYTES - 1 - i];
    end
  endfunction

  // Row r of sub data set n goes to track (r + n) mod 16, three rows a track
  // in increasing row order.
  function automatic void rows_to_tracks(const ref row_bytes_t rows, input int set_number,
                                         ref track_bytes_t tracks);
    int first_row;

    for (int track = 0; track < track_count; track++) begin
      first_row = ((track - set_number) % TRACKS + TRACKS) % TRACKS;
      for (int b = 0; b < TRACK_BYTES; b++)
        tracks[track][b] = rows[first_row + TRACKS * (b / ROW_BYTES)][b % ROW_BYTES];
    end
  endfunction

  function automatic void encode_set(const ref longint unsigned words [$], input int first,
                                     input int set_number, ref track_bytes_t tracks);
    row_bytes_t rows;

    encode_rows(words, first, rows);
    rows_to_tracks(rows, set_number, tracks);
  endfunction

  // Row of a track bit: bit b of a track in a sub data set
  function automatic int row_of_bit(int track, int set_number, int bit_index);
    return ((track - set_number) % TRACKS + TRACKS) % TRACKS + TRACKS * (bit_index / ROW_BITS);
  endfunction

endpackage
