r007: the ECO revision, stream on the north edge
================================================

The ECO revision moves the output stream from the east edge to the east half
of the north edge, with a 4.0 ns output delay on the stream, and raises the
coefficient input delay to 3.6 ns. Every other pin and budget stays. The
revision is the stage script ``flow/eco.tcl`` (``make eco``), run on the
base's routed database, with its own constraints in ``constraints/eco/`` and
its own sign-off configuration ``signoff/kalymnos_vlc_eco.toml``.

The figures below are from the base that ``make layout`` built from the flow
of commit d9025fb (36,561 standard cells), with the ECO scripts of this
record's commit. The same script ran first on run r005's layout (36,642 cells) before that
base was replaced, also with 91 cells added and none moved, and sign-off's
timing, layout and logic groups and the equivalence check passed there too.
The script finds the stream ports, the strip and the cells by query, so
a new base only needs ``make eco`` again.

How the moved paths closed
--------------------------

With the pins still on the east edge, the base already meets the new budgets
(first table). Moving the pins adds about 300 um of wire between each stream
register and its pin, which the paths can afford, so the ECO closes by
buffering and routing alone:

- The 91 stream pins (90 outputs and ``m_axis_tready``) are placed on Metal4
  along the north edge, over the 300 um that ends at the core's east edge, in
  bus order running west from the north-east corner. The base stacks the
  stream registers up the east edge in the same order, so the register lowest
  down gets the pin nearest the corner, and every port's wire comes out about
  the same length.
- The placement blockage that the floorplan left over the strip (22.68 um
  high) is removed, and each moved port gets an ``sg13g2_buf_2`` in the
  strip's top row right below its pin. The old port buffers stay where they
  are and now drive the long wires, 224 to 609 um (338 um on average).
- Every cell of the base is locked around the legalization, so only the new
  buffers move. Only the 182 nets of the moved ports are routed again, with
  an incremental global route and detailed routing.
- The plan is judged at global route before detailed routing: the stage stops
  if any congested gcell edge carries one of the ECO's nets, or if a moved
  path misses setup or hold. A trial with the global-route capacity of Metal2
  to Metal5 cut by 97% stopped there (532 congested edges on the ECO's
  nets), as it should.

Global route and detailed route (``build/kalymnos_vlc/eco/logs/6_final.log``)::

  global     stream outputs       setup   0.823 ns (slow), hold   0.229 ns (fast)
  global     m_axis_tready        setup   0.714 ns (slow), hold   0.301 ns (fast)
  no congested gcell edge on the 182 nets of the ECO
  91 pins moved to the north edge, 182 nets routed again
  36561 standard cells in the base, 91 added and 0 moved (0.25%)
  router violations 0, antenna violations 0

The router cured 12 antenna violations with metal jumpers, and the strip's
free sites took 1,576 fill cells.

Before and after
----------------

Sign-off slack in the functional mode. Before is the ECO configuration with
``files.def`` pointed at the base's DEF (``signoff run ... --only slack``,
``build/signoff/eco-before``), after is ``signoff run
signoff/kalymnos_vlc_eco.toml --only timing,layout,logic``
(``build/signoff/eco-r007``).

.. list-table::
   :header-rows: 1

   * - Paths
     - Budget
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - Stream outputs
     - 4.0 ns out
     - +1.382 ns
     - +1.093 ns
     - +0.243 ns
     - +0.313 ns
   * - ``m_axis_tready``
     - 2.9 ns in
     - +1.305 ns
     - +1.079 ns
     - +0.170 ns
     - +0.244 ns
   * - Coefficient inputs
     - 3.6 ns in
     - +2.056 ns
     - +2.056 ns
     - +0.143 ns
     - +0.143 ns
   * - Whole design
     -
     - +1.028 ns
     - +1.028 ns
     - +0.063 ns
     - +0.063 ns

The worst paths after the ECO are ``u_asm.out_entry[74]`` to
``m_axis_tuser[9]`` (the stream), ``m_axis_tready`` to ``u_asm.out_keep[1]``
and ``coef_data[36]`` to ``u_dist.input_data[36]``. At the fast corner the
stream's worst setup slack is +2.337 ns. Shift mode is unchanged by the ECO:
setup +2.237 ns at slow and hold +0.054 ns at fast, before and after.

Added and moved
---------------

Instances are counted as sign-off counts placed cells: standard cells without
fill, macros left out. The base has 36,561.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off ``frozen``
     - ``make eco-check``
   * - Cells added
     - 91 (the pin buffers)
     - 91
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Share of the base
     - 91 of 36,561, 0.25% (limit 5%)
     - 0.25%
   * - Nets routed again
     - 182
     -

The ``[frozen]`` table keeps the clock tree, ports, outline, logic, placement,
pins and pin order of the base's DEF, with the stream's pins excepted; every
part passed. The goal on the share of added and moved cells is in the
configuration, but was not evaluated, since a goals check needs the function
group's figures as well.

Which port entry held the ports
-------------------------------

For each key the first matching ``[[timing.port]]`` entry binds, and the
locked limits come in first by the include. The ECO's own entries (coef_*
in at 3.6 ns, m_axis_* out at 4.0 ns) therefore bind nothing for those
ports: the locked coef_* and m_axis_* entries hold them at 2.9 ns. Two runs
of the sdc check on scratch constraints showed it. With 3.0 ns on the
coefficients and 3.5 ns on the stream, sdc passed; with 2.5 ns on both it
failed on the locked bound::

  fail input_delay/func: coef_comp[0], coef_comp[1], coef_data[0] and 65 more: [0, 2.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.9)
  fail output_delay/func: m_axis_tdata[0], m_axis_tdata[10], m_axis_tdata[11] and 87 more: [0, 2.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.9)

The slack is timed with the ECO's own 3.6 and 4.0 ns, which the mode
constraints set, but sign-off would not notice if they fell back to 2.9 ns.
The own check ``make eco-budgets`` closes that gap: it reads both ECO modes
next to the base's and passes only if every coefficient input has 3.6 ns, every
stream output 4.0 ns and every other port delay the base's value::

  PASS constraints/eco/func.sdc: 158 port delays at the ECO's budgets (3.6 ns on the coefficient inputs, 4.0 ns on the stream outputs), 492 others as in constraints/func.sdc

Checks run
----------

- Sign-off, ``--only timing,layout,logic``: all 21 checks passed (size,
  structure, crossings, equiv, rtl, frozen, placement, macros, grid,
  routing, antenna, power, ir, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions).
- Sign-off, ``--only decks`` on the same layout: DRC (1,446 s) and LVS
  (814 s) pass, with the SRAMs as the kit's black boxes and density not
  checked.
- ``make eco-equivalence``: the equivalence checker proves the ECO netlist
  equal to the frozen RTL, with shift held off and the scan outputs taken
  off both sides.
- ``make eco-check`` and ``make eco-budgets`` pass; ``make
  eco-checks-selftest`` fails all five bad inputs with the expected line.
- Scan shift through all eight chains (2,432 shift cycles) and the
  four-state check on the ECO netlist pass.
- The own clock-tree check: insertion 1.892 ns and skew 0.422 ns at slow
  over all 4,596 sinks pass. The port-register window fails at slow
  (+0.166 ns against 0.1 ns, at ``u_asm.accepted_last``) and just at typical.
  The base's own DEF with its own parasitics gives the same figures, so the
  miss comes with the base and is not the ECO's.
- The other own checks pass on the ECO layout: outline (53.02%, core
  1.2502:1), TopMetal2 spacing (nothing drawn there), clock slew (no limit
  set), the power sources and the scan hop at slow and fast.

``make eco-checks`` as a whole therefore exits non-zero, for the
port-register window and for idle power below.

Not run or not passed
---------------------

- Idle power: the power script cannot read the workload dump that the
  simulator wrote for the current bench on the ECO netlist. ``read_vcd``
  stops with ``stoll`` at a value of a real-valued variable in an SRAM
  model, printed with 16 digits (``r99702.75599999999``), at the start of the
  idle window. The same dump fails with the base's DEF too, and the dump
  behind run r005's figure reads with the ECO's DEF, so the fault lies in the
  dump and not in the layout. Idle power of the ECO is unchecked.
- The function group, goals, lock and record were not run. The record
  check needs rows of ``kalymnos_vlc_eco`` in ``runs/signoff.csv``, written
  by a whole run with ``--record``.
- The clock-tree and clock-slew checks read the base's mode constraints, whose
  clocks the ECO's share.

.. image:: pictures/r007_eco.png
   :width: 480

The north-east corner, with only the moved ports' wires drawn: the pins along
the top edge, the pin buffers in the strip's top row, and the long wires down
the east strip to the old port buffers.

.. image:: pictures/r007_eco_corner.png
   :width: 480
