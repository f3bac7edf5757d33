Verification
============

The top-level testbench was written from the interface specification, not
from the RTL. Its reference model codes each slice from its 1,024
coefficients, and every run decodes the model's own output back and compares
it with the input, so the model is checked against the specification's
decoding rules as well as used. A code table that the model and its decoder
read the same wrong way would still pass that check, so the ``cases`` run
also holds the model and the RTL to slices coded by hand. The bench drives and
reads ports only, so the same runs serve the RTL, the synthesized netlist and
the final netlist.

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
   * - ``random`` (3 seeds)
     - Random input gaps and random single-cycle and long ready drops;
       payload stable while stalled; SLICE_COUNT read back to back while
       slices leave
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
       after release; STATUS in test mode with the core reset at its pin;
       REVISION in core reset and in the first cycle after ``presetn`` at
       four release phases
   * - ``config``
     - GEOMETRY writes 40 ns apart and in the acknowledge's cycle; the core
       ends with the last value written. REVISION: its value, writes ignored
       without an error, and each address bit above bit 4 set alone on its
       offset, outside the map
   * - ``cases``
     - The four hand-coded slices from ``tests/cases``, each twice through
       two different lanes; SLICE_COUNT read back to back while they leave

Every slice is compared with the model: bytes, TKEEP, TLAST and TUSER, and
each size report against the size of the slice assigned to that lane. In the
``cases`` run the expected bytes come from the case files instead, and the
model is compared with them as well. A wrong byte is reported with its
position in the slice. The register map, reset values and PSLVERR are checked
in every run.

Every run also predicts ``coef_ready`` for each cycle from the accepted
beats, the zero fills and the size reports, by the rule in the interface
specification's Back-pressure section, and compares it with the port. The
prediction runs 12 cycles behind the ports, because a bank's release is
known only from the size report 8 cycles later. Cycles from a CTRL write or
either reset until the bench has read the new enable state are not judged,
and the prediction restarts at the next two cycles in which ``coef_ready`` is
1. The ``cases`` and ``random`` runs check that no SLICE_COUNT read shows a
slice before the fourth ``pclk`` rise after its last beat, the bound in the
specification's APB registers section.

Twelve runs is the most the sign-off command takes, so the ``cases`` run took
the place of a fourth ``random`` seed, and the REVISION tests of release 1.3
stand in the ``config`` and ``resets`` runs.

The bench takes its expected METAL from the macro ``KVLC_METAL_REVISION``
(0 when it is not defined), which the metal revision's design files define
as 1. Release 1.3 added these tests and changed one existing line: the
unmapped-address test listed 0x01C, which REVISION now occupies, and lists
0x03C in its place. Built against the release 1.2 RTL, the ``config`` and
``resets`` runs fail at the first REVISION read (``REVISION out of reset:
REVISION at 0x01c reads 00000000 pslverr 1``); built at METAL 1 with the
bench expecting 0 they fail the same read; and each of three broken decodes
(address bit 5 or bit 8 left out, an error on a write to REVISION) failed
the ``config`` run. With the new tests the function checks gave the same
figures as release 1.2: 27 of 30 mutants, 19 of 20 in control logic, 788
of 790 lines and 369 of 371 branches, and the same four survivors. No
mutant of that draw falls in the REVISION logic.

The sign-off command runs the bench at the design file's first clock
period. The 160 MHz grade's configuration reads a design file whose ``clk``
is 6.25 ns, so the same twelve runs, the coverage and the mutant check run at
that period there, and
all passed in release 1.2's sign-off runs (run r013) with the same figures
as at 137.5 MHz: 4.0 coefficients a cycle, 99.7% of lines and 99.5% of
branches, 27 of 30 mutants caught.

Known-answer cases
------------------

The slices in ``tests/cases`` are the worked examples of the interface
specification (Coded format, Worked examples), whose bits were derived by
hand from the specification's text and tables and not by running the model.
Each case is a ``.coef`` file (coefficient index and 16-bit value, for
``$readmemh``, with the zero coefficients left out) and a ``.bytes`` file
with the coded bytes.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Case
     - Bytes
     - Covers
   * - ``all_zero``
     - 11
     - Every component ending in an end run, 7 bits of padding, a last beat
       with TKEEP ``0x07``
   * - ``dc_steps``
     - 17
     - Every row of the DC parameter table, exponential Golomb DC codes at
       *k* = 0, 4 and 5, negative differences
   * - ``ac_pairs``
     - 17
     - A pair from every row of the run and level codebooks, escapes in both,
       both signs, a component that ends with a pair instead of an end run
   * - ``whole_beats``
     - 16
     - The 32-bit pair of a level of -32768, an end run after a run of 0, a
       slice of exactly two beats with no padding and TKEEP ``0xFF``

``make cases`` runs the ``cases`` test in the simulator. ``make
cases-selftest`` copies the cases, changes byte 9 of ``dc_steps`` from
``7E`` to ``7F`` in the copy, and passes only if the run fails and names that
byte. Its output with the bench of commit 3e6afcc was::

  CHECK FAILED 4119.588 ns cycle 567: model: case dc_steps byte 9: model has 7e, the case file 7f
  CHECK FAILED 9704.484 ns cycle 1335: model: case dc_steps byte 9: model has 7e, the case file 7f
  CHECK FAILED 11689.740 ns cycle 1608: case dc_steps byte 9: expected 7f, stream has 7e (lane 1, beat 1)
  CHECK FAILED 17274.636 ns cycle 2376: case dc_steps byte 9: expected 7f, stream has 7e (lane 0, beat 1)
  BENCH FAIL model: case dc_steps byte 9: model has 7e, the case file 7f
  selftest: the cases run failed on byte 9 of dc_steps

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

Checks of the layout
--------------------

The project's own layout checks (``make check-own``) each fail once on a bad
input in ``make checks-selftest``. The two added for the closure of the base
were run at commit c525fc8 on that commit's layout and sign-off parasitics:

- The scan hop report, given shift constraints with ``clk`` 25 ns late,
  fails on the hold out of the lockup latch::

    FAIL scan hop fast_1p32V_m40C hold out of: -5.328 ns, scan_lockup/Q to u_lane[3].u_lane.u_size_report.size_valid$_DFF_PP0_/SCD

- The feed-point check, given a DEF whose TopMetal1 straps are moved, fails
  because the committed list no longer matches::

    FAIL power sources: signoff/kalymnos_vlc.power.toml differs from the crossings of build/checks/selftest/moved_straps.def

The clock-tree and clock-slew checks read each corner's parasitics under a
name, and the timing of the corners never used a named read, so both
checks timed the tree without wire resistance or capacitance. Their figures
up to run r006's first build were about 25% low: the clock-tree check read
an insertion delay of 2.18 ns and a skew of 0.419 ns at slow where the same
layout has 2.914 ns and 0.648 ns. The gap showed against sign-off's mean
clock arrival (2.602 ns against the check's 1.931 ns). The checks now read
each corner's parasitics into its timing, and the skew that they then found
led to a smaller SRAM clock lead (design plan, Clock tree).

The idle-power check read 51% of full load on the base of commit cf9037c
and 111% on its ECO, while the same scripts had read 13.8% on the layout
before. The windows cut from the workload's dump carried the SRAM models'
real variables, with values such as ``r99702.75599999999``, which the power
reader misread. The windows now leave real variables out, and the same
layout reads 14.1%. The check's own self-test (``make
idle-power-selftest``) was not run again after that change.

Surviving mutants
-----------------

The sign-off command's mutant check passes its bars. Two survivors of the
first draw were answered with tests: the core reset's copy in the ``pclk``
domain under test mode (``resets``) and the distributor's share of
STATUS.BUSY (``restart``). Two more were answered after the interface
specification was made to state what the ports show:

- The distributor's ready decision rising one cycle late after a wait. The
  specification now gives the cycle in which ``coef_ready`` returns to 1, and
  every run checks it. The ``errors`` run catches the mutant at the first
  early ``coef_first``.
- The counter copy in ``pclk`` loaded without waiting for the acknowledge.
  The specification now bounds how early a read can show a new count, and
  the mutant shows it at the second or third ``pclk`` rise. The ``cases`` run
  catches it.

The function checks (``signoff run signoff/kalymnos_vlc.toml --only
lock,design,bench,coverage,mutants -j 4``) with the bench of commit 3e6afcc
passed with 27 of 30 mutants caught in the whole draw and 19 of 20 in
control logic. Line coverage was 99.7% and branch coverage 99.5%. With the
same bench, ``--only gatesim`` passed all 24 runs on the synthesized and
final netlists of run r005. After the output entries' clock gate (commit
8be8ed1), the same checks on the unchanged bench passed with the same
figures and the same four survivors. These survivors remain, each with the
reason no port shows it:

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
   * - A bit of the counter snapshot lost on its hold path
     - The snapshot's clock gate opens only for a new snapshot or in reset,
       so the hold path is never selected while the register is clocked
   * - A ring write enable not reset
     - With the lane's clock gate open in reset the register loads 0 before
       release; it shows only if ``clk`` stops through a reset in test mode,
       where the stream is not specified. In functional mode the reset
       synchronizer needs two ``clk`` edges to release, and they clear it

The survivor that holds a lane's gate open was looked at again for release
1.1, to give it a test in a bench file of its own that checks each lane's
gated clock is quiet while the lane is idle. That test cannot be written:

- Every register behind a lane's gate loads only under the lane's own
  enable, so an open gate adds clock edges in cycles where no register
  changes, and no port differs in any cycle.
- A bench may not reach inside the design, so it cannot watch the gated
  clock. With ``test_mode`` at 1 the mutant closes the gate where it should
  be open, which again changes no register.
- The only difference is power. The idle-power check, which sees it, runs on
  the routed netlist and not on the mutant check's RTL.

A check on the gated clock would have to be an assertion inside the lane's
RTL, which the frozen RTL does not take for this reason.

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
- ``coef_ready`` is not judged around enable changes and resets, where the
  bench does not know the cycle in which the core's enable moves. A fault
  that shows only there is not caught by the prediction.
- Only the lower bound of the counter copies' lag is checked. The upper
  bound is left as "a few ``pclk`` cycles" in the specification.
- The hand-coded cases are four slices. Codes longer than 32 bits, and a
  slice that ends in the last bits of a word before the next slice's first
  code, are covered only by the model (``extremes``).
- Gate-level simulation uses cell models without delays, so hold during
  shift and the lockup latch's margin rest on timing analysis alone.
