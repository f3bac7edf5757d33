package kvlc_model;

  localparam int SLICE_COEFFICIENTS = 1024;
  localparam int SLICE_BEATS = 256;
  localparam int BLOCK_COEFFICIENTS = 64;

  localparam int SCAN [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10,
    17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34,
    27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36,
    29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46,
    53, 60, 61, 54, 47, 55, 62, 63
  };

  typedef shortint slice_t [SLICE_COEFFICIENTS];

  // COMPONENT LAYOUT

  function automatic int component_first_block(int component);
    if (component == 0)
      return 0;
    if (component == 1)
      return 8;
    return 12;
  endfunction

  function automatic int component_blocks(int component);
    return (component == 0) ? 8 : 4;
  endfunction

  // Coefficient i of a slice travels in lane i % 4 of beat i / 4.
  function automatic int coefficient_index(int block, int position);
    return block * BLOCK_COEFFICIENTS + position;
  endfunction

  function automatic int ac_coefficient_index(int component, int ac_index);
    int blocks;
    int scan_position;
    int block;
    blocks = component_blocks(component);
    scan_position = ac_index / blocks + 1;
    block = component_first_block(component) + ac_index % blocks;
    return coefficient_index(block, SCAN[scan_position]);
  endfunction

  // INPUT HANDSHAKE
  localparam int WAITING_BEATS = 2;            // beats the core can hold behind its input register
  localparam int BANK_FREE_BEFORE_REPORT = 8;  // cycles from a bank's release to the size report of its slice

  // coef_ready of the next cycle, from the beats still waiting after this one
  function automatic bit next_ready(int waiting, bit filling, bit ready_now);
    return !filling && (waiting == 0 || (waiting == 1 && !ready_now));
  endfunction

  // COUNTER COPIES
  localparam int COUNT_COPY_RISES = 4;          // first pclk rise after a slice's last beat whose read can show it

  // CODEBOOKS

  function automatic int dc_parameter(int previous_u);
    if (previous_u < 0)
      return 5;
    if (previous_u == 0)
      return 0;
    if (previous_u == 1)
      return 1;
    if (previous_u <= 3)
      return 2;
    if (previous_u <= 7)
      return 3;
    if (previous_u <= 15)
      return 4;
    return 5;
  endfunction

  function automatic void run_codebook(int previous_run, output int k, output int limit);
    limit = 2;
    if (previous_run == 0) begin
      k = 0;
      limit = 1;
    end else if (previous_run == 1)
      k = 0;
    else if (previous_run <= 3)
      k = 1;
    else if (previous_run <= 7)
      k = 2;
    else
      k = 3;
  endfunction

  function automatic void level_codebook(int previous_magnitude, output int k, output int limit);
    limit = 2;
    if (previous_magnitude <= 1)
      k = 0;
    else if (previous_magnitude <= 3)
      k = 1;
    else if (previous_magnitude <= 7)
      k = 2;
    else if (previous_magnitude <= 15)
      k = 3;
    else
      k = 4;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // ENCODER

  class slice_coder;
    byte unsigned bytes [$];
    int bit_count;
    int read_start [SLICE_COEFFICIENTS];   // first bit of the code a lane read emits, -1 for none
    int read_length [SLICE_COEFFICIENTS];

    function void clear();
      bytes.delete();
      bit_count = 0;
      foreach (read_start[i]) begin
        read_start[i] = -1;
        read_length[i] = 0;
      end
    endfunction

    function void put_bit(bit value);
      if (bit_count % 8 == 0)
        bytes.push_back(8'h00);
      if (value)
        bytes[bytes.size() - 1] = bytes[bytes.size() - 1] | (8'h80 >> (bit_count % 8));
      bit_count++;
    endfunction

    function void put_bits(longint unsigned value, int length);
      for (int i = length - 1; i >= 0; i--)
        put_bit(value[i]);
    endfunction

    function void put_universal(int unsigned n, int k, int limit);
      int unsigned q;
      longint unsigned x;
      int width;
      q = n >> k;
      if (q < limit) begin
        put_bits(0, q);
        put_bit(1'b1);
        put_bits(n, k);
      end else begin
        x = longint'(n) - longint'(limit) * (longint'(1) << k) + (longint'(1) << (k + 1));
        width = bit_length(x);
        put_bits(0, limit + width - k - 2);
        put_bits(x, width);
      end
    endfunction

    function void put_run(int run, int previous_run);
      int k;
      int limit;
      run_codebook(previous_run, k, limit);
      put_universal(run, k, limit);
    endfunction

    function void put_level(int value, int previous_magnitude);
      int k;
      int limit;
      int magnitude;
      level_codebook(previous_magnitude, k, limit);
      magnitude = (value < 0) ? -value : value;
      put_universal(magnitude - 1, k, limit);
      put_bit(value < 0);
    endfunction

    function void note_read(int read, int start);
      read_start[read] = start;
      read_length[read] = bit_count - start;
    endfunction

    function void encode(const ref slice_t coefficient);
      int read;
      clear();
      read = 0;
      for (int component = 0; component < 3; component++) begin
        int blocks;
        int first_block;
        int previous_dc;
        int previous_u;
        int run;
        int previous_run;
        int previous_magnitude;
        int ac_total;
        blocks = component_blocks(component);
        first_block = component_first_block(component);

        // DC differences
        previous_dc = 0;
        previous_u = -1;
        for (int b = 0; b < blocks; b++) begin
          int dc;
          int difference;
          int u;
          int start;
          dc = coefficient[coefficient_index(first_block + b, 0)];
          difference = dc - previous_dc;
          u = (difference >= 0) ? 2 * difference : -2 * difference - 1;
          start = bit_count;
          put_universal(u, dc_parameter(previous_u), 3);
          note_read(read, start);
          read++;
          previous_u = u;
          previous_dc = dc;
        end

        // AC run-level pairs
        run = 0;
        previous_run = 1;
        previous_magnitude = 1;
        ac_total = 63 * blocks;
        for (int a = 0; a < ac_total; a++) begin
          int value;
          int start;
          value = coefficient[ac_coefficient_index(component, a)];
          start = bit_count;
          if (value != 0) begin
            put_run(run, previous_run);
            put_level(value, previous_magnitude);
            note_read(read, start);
            previous_run = run;
            previous_magnitude = (value < 0) ? -value : value;
            run = 0;
          end else begin
            run++;
            if (a == ac_total - 1) begin
              put_run(run, previous_run);
              note_read(read, start);
            end
          end
          read++;
        end
      end
    endfunction
  endclass

  // DECODER

  class slice_decoder;
    byte unsigned bytes [$];
    int bit_count;
    bit failed;

    function bit get_bit();
      int index;
      index = bit_count / 8;
      bit_count++;
      if (index >= bytes.size()) begin
        failed = 1'b1;
        return 1'b0;
      end
      return bytes[index][7 - (bit_count - 1) % 8];
    endfunction

    function longint unsigned get_bits(int length);
      longint unsigned value;
      value = 0;
      for (int i = 0; i < length; i++)
        value = (value << 1) | longint'(get_bit());
      return value;
    endfunction

    function int unsigned get_universal(int k, int limit);
      int zeros;
      longint unsigned x;
      int width;
      zeros = 0;
      while (get_bit() == 1'b0 && !failed && zeros < 40)
        zeros++;
      if (zeros >= 40)
        failed = 1'b1;
      if (zeros < limit)
        return (zeros << k) | int'(get_bits(k));
      width = zeros - limit + k + 2;
      x = (longint'(1) << (width - 1)) | get_bits(width - 1);
      return int'(x - (longint'(1) << (k + 1)) + longint'(limit) * (longint'(1) << k));
    endfunction

    function void start(const ref byte unsigned coded [$]);
      bytes = coded;
      bit_count = 0;
      failed = 1'b0;
    endfunction

    function bit finish();
      if ((bit_count + 7) / 8 != bytes.size())
        failed = 1'b1;
      while (bit_count % 8 != 0 && !failed)
        if (get_bit())
          failed = 1'b1;
      return !failed;
    endfunction

    // Returns 1 when the bytes decode to exactly one padded slice.
    // The reset of the read position sits in start() because the simulator
    // otherwise folded it into later reads of the position in this function.
    function bit decode(const ref byte unsigned coded [$], ref slice_t coefficient);
      start(coded);
      foreach (coefficient[i])
        coefficient[i] = 0;
      for (int component = 0; component < 3; component++) begin
        int blocks;
        int first_block;
        int previous_dc;
        int previous_u;
        int previous_run;
        int previous_magnitude;
        int ac_total;
        int a;
        blocks = component_blocks(component);
        first_block = component_first_block(component);
        previous_dc = 0;
        previous_u = -1;
        for (int b = 0; b < blocks; b++) begin
          int u;
          int difference;
          u = get_universal(dc_parameter(previous_u), 3);
          difference = (u % 2 == 0) ? u / 2 : -(u + 1) / 2;
          previous_dc = previous_dc + difference;
          if (previous_dc < -32768 || previous_dc > 32767)
            failed = 1'b1;
          coefficient[coefficient_index(first_block + b, 0)] = shortint'(previous_dc);
          previous_u = u;
        end
        previous_run = 1;
        previous_magnitude = 1;
        ac_total = 63 * blocks;
        a = 0;
        while (a < ac_total && !failed) begin
          int k;
          int limit;
          int run;
          int magnitude;
          bit negative;
          run_codebook(previous_run, k, limit);
          run = get_universal(k, limit);
          if (a + run >= ac_total) begin
            if (a + run > ac_total)
              failed = 1'b1;
            a = ac_total;
          end else begin
            a = a + run;
            level_codebook(previous_magnitude, k, limit);
            magnitude = get_universal(k, limit) + 1;
            negative = get_bit();
            if (magnitude > (negative ? 32768 : 32767))
              failed = 1'b1;
            coefficient[ac_coefficient_index(component, a)] = negative ? shortint'(-magnitude) : shortint'(magnitude);
            previous_run = run;
            previous_magnitude = magnitude;
            a++;
          end
        end
      end
      return finish();
    endfunction
  endclass

endpackage
