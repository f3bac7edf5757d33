function fail(message) {
  print "vcd_window: " message > "/dev/stderr"
  failed = 1
  exit 1
}

function copy_line() {
  for (i = 1; i <= window_count; i++)
    if (state[names[i]] == "open")
      print > file[names[i]]
}

function close_window(name) {
  print "#" end_tick[name] > file[name]
  close(file[name])
  state[name] = "closed"
  closed_count++
}

# WINDOWS FROM THE LOG
# Window NAME runs from the log's FIGURE NAME_start_ns to its FIGURE NAME_end_ns and goes to OUT/NAME.vcd.
FNR == NR {
  if ($1 == "FIGURE")
    figure[$2] = $3
  next
}

FNR == 1 {
  window_count = split(windows, names, " ")
  if (window_count == 0)
    fail("no window named")
  for (i = 1; i <= window_count; i++) {
    name = names[i]
    if (!((name "_start_ns") in figure) || !((name "_end_ns") in figure))
      fail("the simulation log gives no " name "_start_ns and " name "_end_ns")
    start_ns[name] = figure[name "_start_ns"]
    end_ns[name] = figure[name "_end_ns"]
    if (end_ns[name] <= start_ns[name])
      fail("window " name " is empty")
    file[name] = out "/" name ".vcd"
    state[name] = "waiting"
  }
  in_header = 1
  in_timescale = 0
}

# HEADER
# Real variables are the SRAM models' own timing records, not nets. The power reader misreads their long
# decimal values, so they are left out of the windows.
in_header {
  if ($1 == "$var" && $2 == "real")
    next
  for (i = 1; i <= window_count; i++)
    print > file[names[i]]
  for (field = 1; field <= NF; field++) {
    if ($field == "$timescale")
      in_timescale = 1
    else if (in_timescale && $field == "$end")
      in_timescale = 0
    else if (in_timescale)
      timescale = timescale $field
  }
  if ($1 == "$enddefinitions") {
    in_header = 0
    if (!match(timescale, /^[0-9]+/))
      fail("no timescale in the header")
    multiplier = substr(timescale, 1, RLENGTH) + 0
    unit = substr(timescale, RLENGTH + 1)
    if (unit == "fs")
      ticks_per_ns = 1e6
    else if (unit == "ps")
      ticks_per_ns = 1e3
    else if (unit == "ns")
      ticks_per_ns = 1
    else
      fail("unknown time unit " unit)
    ticks_per_ns /= multiplier
    for (i = 1; i <= window_count; i++) {
      name = names[i]
      start_tick[name] = int(start_ns[name] * ticks_per_ns + 0.5)
      end_tick[name] = int(end_ns[name] * ticks_per_ns + 0.5)
    }
  }
  next
}

# TIME STEPS
# A window opens at the first step after its start, with every value as it stands at the start, and closes
# at its end, so the reader sees exactly the window's length.
{
  kind = substr($0, 1, 1)
}

kind == "#" {
  time = substr($0, 2) + 0
  open_count = 0
  for (i = 1; i <= window_count; i++) {
    name = names[i]
    if (state[name] == "waiting" && time > start_tick[name]) {
      print "#" start_tick[name] > file[name]
      print "$dumpvars" > file[name]
      for (id in value)
        print value[id] > file[name]
      print "$end" > file[name]
      state[name] = "open"
    }
    if (state[name] == "open" && time > end_tick[name])
      close_window(name)
    if (state[name] == "open") {
      print > file[name]
      open_count++
    }
  }
  if (open_count == 0 && closed_count == window_count)
    exit 0
  last_tick = time
  next
}

# VALUES
kind == "0" || kind == "1" || kind == "x" || kind == "z" || kind == "X" || kind == "Z" {
  value[substr($0, 2)] = $0
  if (open_count > 0)
    copy_line()
  next
}

kind == "r" || kind == "R" {
  next
}

kind == "b" || kind == "B" {
  value[$2] = $0
  if (open_count > 0)
    copy_line()
}

# The dump stops at the last change before the run ends, so a window that ends with the run closes at its
# end, provided that the dump reaches into the window's last hundredth.
END {
  if (failed)
    exit 1
  if (window_count == 0)
    fail("no window was read")
  for (i = 1; i <= window_count; i++) {
    name = names[i]
    if (state[name] == "open" && last_tick >= end_tick[name] - (end_tick[name] - start_tick[name]) / 100)
      close_window(name)
    if (state[name] != "closed")
      fail("the dump ends before window " name " does")
  }
}
