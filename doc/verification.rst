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
       offset, outside the map. STATUS read back to back while one slice
       passes an idle core, at 11 phases. The counter reads S S P, P P S and
       S P S back to back, S P with idle cycles between, and S P, idle, S P,
       each swept across the edge at which a slice leaves; polling loops of
       one counter and of both against the stated lags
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
1. The ``cases``, ``random`` and ``config`` runs check that no SLICE_COUNT read
shows a slice before the fourth ``pclk`` rise after its last beat, the bound
in the specification's APB registers section. The ``config`` run also holds
the upper bounds there: a loading read at the eleventh rise, a polling loop
of one counter by the twelfth and an alternating loop by the twenty-second.
No run checks the bound there that applies when a hold has kept the copies
since the slice left (the seventh rise after the hold's last edge).
The slices wait at the stream port with ``m_axis_tready`` at 0 and are let
go at a chosen cycle, so that each count changes at a chosen point of the
reads.

The ``resets`` runs start reads and writes in the first cycle after
``presetn`` rises and check their read value or effect, and every run checks
that ``apb_pready`` is 0 while ``presetn`` is low and at the first rising
``pclk`` edge after it rises. No run checks the edges at which such a held
access is taken and completes (the third and fourth rising edges in the
specification's Clocks and resets section), and no run starts ``clk`` after
``rst_n`` has risen (the limit on CORE_RESET in its APB registers section).
Both statements come from reading the RTL.

Twelve runs is the most the sign-off command takes, so the ``cases`` run took
the place of a fourth ``random`` seed, and the REVISION tests of release 1.3
stand in the ``config`` and ``resets`` runs.

The bench takes its expected METAL from the macro ``KVLC_METAL_REVISION`` (0
when it is not defined), which the metal revisions' design files define as 2
(as 1 for the trial of release 1.3). Release 1.3 added these tests and
changed one existing line: the unmapped-address test listed 0x01C, which
REVISION now occupies, and lists 0x03C in its place. Built against the
release 1.2 RTL, the ``config`` and ``resets`` runs fail at the first
REVISION read (``REVISION out of reset: REVISION at 0x01c reads 00000000
pslverr 1``); built at METAL 1 with the bench expecting 0 they fail the same
read; and each of three broken decodes (address bit 5 or bit 8 left out, an
error on a write to REVISION) failed the ``config`` run. With the new tests
the function checks gave the same figures as release 1.2: 27 of 30 mutants,
19 of 20 in control logic, 788 of 790 lines and 369 of 371 branches, and the
same four survivors. No mutant of that draw falls in the REVISION logic.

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

Metal revision 2
----------------

Metal revision 2 is verified on the patched copy of the sources. The patch
adds the sixth row to the RTL and to the model and four cases to the bench's
list, so the copy's bench makes the same twelve runs at METAL 2, and its
``cases`` run sends eight cases, each through two lanes. The model is held
to the new cases' bytes as it is to the old ones. The released ``rtl/`` and
``tb/`` are unchanged against release 1.3, and the base's configurations
run the released bench as before.

The new cases were coded by hand from the interface specification's rules
with the six-row codebook.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Case
     - Bytes
     - Covers
   * - ``rev2_boundary``
     - 16
     - The interface specification's worked example of the sixth level row:
       levels after magnitudes of 31, 32, 16 and 33, on both sides of the
       new threshold. At METAL 0 the slice codes to other bytes from byte 4
       on
   * - ``rev2_hold``
     - 19
     - Levels of 20 and 5 in Y and of 40 in Cb, each followed by zeros and
       a small level, which must take the class of the last level and not
       of the zeros
   * - ``rev2_component_start``
     - 19
     - Components whose DC differences reach 32 or more, so that the first
       level of each must take the class's start value
   * - ``rev2_escape``
     - 19
     - Levels of magnitude 64, 65 and 32768 after a magnitude of 32 or more,
       the exponential Golomb part of *k* = 5

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check
     - Runs in
     - What it shows
   * - ``make revision2-cases``
     - CI
     - The copy's ``cases`` run in the simulator at METAL 2 (16 slices)
   * - ``make revision2-mutant``
     - CI
     - A further copy whose new row starts at ``class_value`` 32 in place of
       31 fails the ``cases`` run and names a revision-2 case
   * - ``make revision2-sources-selftest``
     - CI
     - A patch whose context no longer matches the released codebook stops
       the copy
   * - Sign-off ``bench``, ``coverage`` and ``mutants`` of the metal
       configurations
     - ``make signoff``
     - The copy's twelve runs on its RTL at each grade, with coverage and
       mutants drawn over the copy
   * - Sign-off ``gatesim``
     - ``make signoff``
     - The copy's bench on the netlist synthesized from the copy and on the
       revision's final netlist
   * - Sign-off ``rtl`` and ``equiv``
     - ``make signoff``
     - The revision's final netlist proved equal to the copy's RTL and to
       the copy's synthesized netlist
   * - Sign-off ``frozen``
     - ``make signoff``
     - Base layers, placement, clock tree, pins, pin order, outline and the
       layers Via3 to TopMetal2 as in the start
   * - Per-layer check of the start, ``metal-compare``, ``metal-layers``
     - ``make metal``, ``make eco-metal``
     - The start equals its record on all 34 layers, only the changed nets
       differ from the start, and the GDS differs from the record only on
       Metal1, Via1, Metal2, Via2 and Metal3
   * - ``make metal-layers-list``
     - CI, ``make signoff``
     - Each metal configuration's frozen ``layers`` are exactly the metal
       and via layers that the change file does not declare
   * - ``make metal-paths``
     - ``make signoff``, each grade
     - The worst setup path at the slow corner and hold path at the fast
       corner through each lane's new gates, on the sign-off parasitics:
       setup at least 0, hold at least +0.05 ns
   * - Own checks of each metal revision
     - ``make signoff``, each grade
     - The layout checks, scan shift through every chain, the four-state
       run of the netlist, idle power, and the port slack of the ECO
       revision's metal revision against the ECO's budgets

Sign-off's own mutant draw over the copy took no mutant in the new row, so
``make revision2-mutant`` is the row's mutant. Only ``rev2_boundary`` holds
a level after a magnitude of exactly 32, and it fails at its first byte that
the row decides::

  CHECK FAILED 15420.276 ns cycle 2121: case rev2_boundary byte 4: expected 6f, stream has 7f (lane 0, beat 0)
  CHECK FAILED 17274.636 ns cycle 2376: case rev2_boundary byte 8: expected 1f, stream has 3e (lane 0, beat 1)
  CHECK FAILED 28451.700 ns cycle 3913: case rev2_boundary byte 4: expected 6f, stream has 7f (lane 3, beat 0)
  CHECK FAILED 30306.060 ns cycle 4168: case rev2_boundary byte 8: expected 1f, stream has 3e (lane 3, beat 1)
  BENCH FAIL case rev2_boundary byte 4: expected 6f, stream has 7f (lane 0, beat 0)

The other new checks failed their bad inputs as follows, on a development
build whose base and ECO layouts equal release 1.3's records:

- ``make revision2-sources-selftest`` moves the compare's threshold in the
  patch's context from 15 to 16: ``Hunk #2 FAILED at 56``, and the copy is
  not written.
- ``make layer-digest-selftest`` moves one wire by 0.48 um:
  ``FAIL layer 50/0 Metal4.drawing differs, undeclared`` with Metal1 to
  Metal3 declared, ``PASS layer 10/0 Metal2.drawing differs, declared`` with
  Metal2 declared, and ``FAIL`` for the same Metal2 wire with nothing
  declared.
- ``make metal-compare-selftest`` on the base's metal revision fails a held
  net's Metal4 wire moved (``FAIL held net _00003_ differs``), a Metal4
  stub on a changed net and a cell moved by one site.
- ``make metal-paths-selftest`` adds 5 ns of setup uncertainty to ``clk``,
  and every lane fails (lane 0 at -2.664 ns at 160 MHz).
- ``make metal-layers-list-selftest`` drops Via3 from a copy of one
  configuration: ``[frozen] layers lack ['Via3']``.
- ``make metal-long-net-selftest`` runs the finishing step on a copy of the
  base's metal revision with the length limit of a new net without a
  ``buf_4`` lowered from 200 to 100 um, and it stops on
  ``rev2_lane0_level_k0`` (182.5 um, driven by an ``sg13g2_nand2_1``).

These self-tests, other than those that CI runs, are not part of
``make signoff``. After release 1.4's clean run (run r017) every own check's
self-test, the ones above among them, was run on that build and failed its
bad input.

What was not done:

- The new cases run at gate level only in sign-off's ``gatesim`` of the
  metal configurations, which runs the copy's bench on the revision's
  netlists. ``make revision2-cases`` and ``make revision2-mutant`` run on the
  RTL.
- The released netlist was not simulated with the class forced to 5. The
  proof of each metal revision against the copy, and ``rev2_escape`` in
  ``gatesim``, stand for it.
- Each lane's ``level_k[0]`` D function was compared once, released netlist
  against revision, in a scratch run that is not kept. It differed only
  where a pair loads a ``class_value`` of 31 or more. The sign-off proof is
  what the release rests on.
- ``make revision2-mutant`` changes the RTL only. No mutant of the model's
  row was run, although the ``cases`` run compares the model with the case
  files as well.
- The trial revision (METAL 1) is not verified again.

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
- The counters' upper bounds are met in the ``config`` run with room (a
  one-counter loop at the sixth rise at worst, an alternating loop at the
  twelfth). The bounds rest on the worst case of two handshake round trips,
  which a count change just after a snapshot needs and which the sweeps do
  not reach. The one-counter loop also passes on the RTL before the
  mend; it is there to show that polling is never frozen.
- The hand-coded cases are four slices in the released bench and eight in
  the revision-2 copy's. Codes longer than 32 bits, and a
  slice that ends in the last bits of a word before the next slice's first
  code, are covered only by the model (``extremes``).
- Gate-level simulation uses cell models without delays, so hold during
  shift and the lockup latch's margin rest on timing analysis alone.
