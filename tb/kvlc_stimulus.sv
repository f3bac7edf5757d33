package kvlc_stimulus;

  import kvlc_model::*;

  // RANDOM STREAM

  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      longint unsigned z;
      z = seed + 64'h9E3779B97F4A7C15;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      state = (z == 0) ? 64'd1 : z;
    endfunction

    function int unsigned draw();
      longint unsigned x;
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state = x;
      return x[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(draw() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(draw() % 100) < percent;
    endfunction
  endclass

  // SLICE CONTENT

  class slice_maker;
    random_stream random;
    int dc [3];

    function new(random_stream stream);
      random = stream;
      dc = '{120, -4, 3};
    endfunction

    function void zero(ref slice_t slice);
      foreach (slice[i])
        slice[i] = 0;
    endfunction

    function int video_level();
      int pick;
      pick = random.range(0, 999);
      if (pick < 700)
        return 1;
      if (pick < 900)
        return 2;
      if (pick < 990)
        return random.range(3, 8);
      return random.range(9, 60);
    endfunction

    // Quantized video: DC drifts slowly, AC thins out along the scan.
    function void video(ref slice_t slice, input real activity);
      zero(slice);
      for (int block = 0; block < 16; block++) begin
        int component;
        int level;
        real density;
        component = (block < 8) ? 0 : ((block < 12) ? 1 : 2);
        density = (component == 0) ? activity : activity * 0.5;
        level = dc[component] + random.range(-3, 3);
        if (level > 1000)
          level = 1000;
        if (level < -1000)
          level = -1000;
        dc[component] = level;
        slice[coefficient_index(block, 0)] = shortint'(level);
        for (int s = 1; s < 64; s++) begin
          if (real'(random.range(0, 9999)) < density * (0.9 ** s) * 10000.0) begin
            level = video_level();
            slice[coefficient_index(block, SCAN[s])] = shortint'(random.chance(50) ? -level : level);
          end
        end
      end
    endfunction

    // Flat dark content that codes to a dozen bytes or so.
    function void near_black(ref slice_t slice);
      zero(slice);
      for (int block = 0; block < 8; block++)
        slice[coefficient_index(block, 0)] = -200;
      slice[coefficient_index(0, 0)] = shortint'(-200 + random.range(-40, 40));
      if (random.chance(50))
        slice[coefficient_index(random.range(0, 15), SCAN[random.range(1, 63)])] = 1;
    endfunction

    function void noise(ref slice_t slice, input int limit);
      foreach (slice[i])
        slice[i] = shortint'(random.range(-limit, limit));
    endfunction

    function void sparse(ref slice_t slice, input int percent, input int limit);
      zero(slice);
      foreach (slice[i])
        if (random.chance(percent))
          slice[i] = shortint'(random.chance(50) ? -random.range(1, limit) : random.range(1, limit));
    endfunction

    // Largest magnitudes with the sign alternating from one coefficient to the next.
    function void alternating(ref slice_t slice);
      foreach (slice[i])
        slice[i] = (i % 2 == 0) ? 16'sh7FFF : 16'sh8000;
    endfunction

    function void dense_ac(ref slice_t slice);
      foreach (slice[i]) begin
        int level;
        level = random.range(1, 12);
        slice[i] = shortint'(random.chance(50) ? -level : level);
      end
    endfunction

    // DC steps of the full range after an unchanged DC give the 35-bit DC codes.
    function void dc_extreme(ref slice_t slice);
      zero(slice);
      for (int block = 0; block < 16; block++)
        slice[coefficient_index(block, 0)] = ((block / 2) % 2 == 0) ? 16'sh7FFF : 16'sh8000;
    endfunction

    function void any_kind(ref slice_t slice);
      int pick;
      pick = random.range(0, 99);
      if (pick < 45)
        video(slice, 0.3 + 0.01 * random.range(0, 100));
      else if (pick < 52)
        zero(slice);
      else if (pick < 60)
        near_black(slice);
      else if (pick < 70)
        noise(slice, random.range(1, 40));
      else if (pick < 76)
        noise(slice, 32767);
      else if (pick < 84)
        sparse(slice, random.range(1, 10), 32767);
      else if (pick < 90)
        dense_ac(slice);
      else if (pick < 94)
        alternating(slice);
      else
        sparse(slice, random.range(20, 60), 300);
    endfunction
  endclass

endpackage
