Verification
============

The top-level testbench was written from the interface specification, not
from the RTL. Its reference model codes each slice from its 1,024
coefficients, and every run decodes the model's own output back and compares
it with the input, so the model is checked against the specification's
decoding rules as well as used. The bench drives and reads ports only, so the
same runs serve the RTL, the synthesized netlist and the final netlist.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Full rate with the stream always ready, an idle window with the
       clock running, 48 slices; throughput, size report timing against the
       slice starts, the windows for power
   * - ``random`` (4 seeds)
     - Random input gaps and random single-cycle and long ready drops;
       payload stable while stalled
   * - ``hold``
     - Stream held 20,000 cycles with all-zero slices, and 5,400 and 5,900
       cycles with near-black slices back to back
   * - ``errors``
     - Early and missing ``coef_first``, wrong component tags, beats before
       the first ``coef_first``; ERRORS over APB
   * - ``restart``
     - Enable and, separately, ``presetn`` dropped at beat 100; restart at a
       picture start; STATUS.BUSY with a partly received slice
   * - ``extremes``
     - Full-scale coefficients and the longest codes, a slice ending at bit
       60 followed by the longest first DC code, every AC non-zero
   * - ``resets`` (2 seeds)
     - Each reset alone and both, at minimum length, in mid-traffic, in each
       cycle of a configuration transfer, with an access in the first cycle
       after release; STATUS in test mode with the core reset at its pin
   * - ``config``
     - GEOMETRY writes 40 ns apart and in the acknowledge's cycle; the core
       ends with the last value written

Every slice is compared with the model: bytes, TKEEP, TLAST and TUSER, and
each size report against the size of the slice assigned to that lane. The
register map, reset values and PSLVERR are checked in every run.

Other tests
-----------

- The packer's own bench (``make packer-test``) drives full 64-bit codes at
  bit positions 0, 10, 37 and 63 and 3,000 random codes against a bit queue.
  The top-level stream never carries a code over 49 bits, so this is where
  the packer's full input width is exercised. It fails on a packer whose
  position adder drops bit 6 of the length (``make packer-test-selftest``).
- The lane's assertions check one ring write a cycle, the slice-end table
  never over- or underflowing, code lengths of at most 64, and each size
  report 8 cycles after the slice's last read (the limit is 10).
- ``make scan-shift`` shifts zeros, ones and a pseudo-random sequence through
  all eight chains of the final netlist and checks each output for its exact
  chain length. ``make four-state`` checks that no control output is unknown
  after both resets, on the RTL and on the final netlist.

Surviving mutants
-----------------

The sign-off command's mutant check passes its bars. Two survivors of the
first draw were answered with tests: the core reset's copy in the ``pclk``
domain under test mode (``resets``) and the distributor's share of
STATUS.BUSY (``restart``). These survivors remain, each with the reason no
port shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - A lane's clock-gate test enable inverted, so the gate is always open
     - Every lane register changes only under the lane's own enable, so an
       open gate adds edges in cycles where nothing changes; only power
       differs
   * - A distributor write register not reset
     - A reset clears the core enable at once, so the register loads 0 at
       the first edge in reset; at worst one write of zeros reaches a free
       bank, which is refilled before it is read
   * - The distributor's ready decision rising one cycle later after a wait
     - Only the length of a ``coef_ready`` low period changes, by one cycle;
       the interface specification does not fix that length
   * - The counter copy in ``pclk`` loaded without waiting for the
       acknowledge
     - Both snapshot registers change on one ``clk`` edge, so in a
       simulation without delays any load is still a consistent pair. The
       real fault, a copy taken while the word changes, is a crossing defect
       that only delays would show
   * - A bit of the counter snapshot lost on its hold path
     - The snapshot's clock gate opens only for a new snapshot or in reset,
       so the hold path is never selected while the register is clocked
   * - A ring write enable not reset
     - With the lane's clock gate open in reset the register loads 0 before
       release; it shows only if ``clk`` stops through a reset in test mode,
       where the stream is not specified

Known weaknesses
----------------

- Functional coding with ``test_mode`` at 1 is not specified or tested:
  with every clock gate open, units that rely on their gate as an enable
  behave differently.
- The 10-cycle size limit is checked by an RTL assertion inside the lane;
  at the ports the bench can only check that the delay after a slice's last
  beat is constant at full rate.
- The bench's geometry checks distinguish 1, 2 and 3 or more slices a
  picture, since each check sends only a few slices.
- Gate-level simulation uses cell models without delays, so hold during
  shift and the lockup latch's margin rest on timing analysis alone.
