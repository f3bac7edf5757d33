Kalymnos-VLC integration notes
==============================

Kalymnos-VLC is delivered as one hard block, ``kalymnos_vlc``, laid out flat
in IHP SG13G2 on a die of 2,250.72 x 1,806.84 um. It runs its core on
``clk`` and its APB3 slave on ``pclk`` at 50 MHz, asynchronous to each
other, from one supply pair, ``VDD`` and ``VSS``. The same layout is signed
off at two grades of ``clk``: 137.5 MHz, the specification's, and 160 MHz.
There are two revisions. The base has the output stream on the east edge.
The ECO revision moves the stream to the east half of the north edge and
changes two port budgets. Everything else is the same in both. The ECO
serves the top's floorplan with the DMA writer moved, and the base the
floorplan without that move.

These notes give what the chip's top needs to place, connect, time and
power the block. What the ports do is specified in the Kalymnos-VLC
interface specification, and the floorplan and clocking are derived in the
Kalymnos-VLC design plan. The layouts are those of release 1.7, made from
the RTL with the APB mends, and the figures come from its clean build, run
r027. Revision A's layouts (the base, the ECO revision and their metal
revisions) were built and signed off in one ``make signoff`` of commit
54e8d31, and those of revision B (section Revision B) in a clean build of
commit 9dd0e03, whose revision A layouts are the same. All eight
configurations of revision A passed sign-off, with 29 checks on the base
and 30 on the ECO revision and on each metal revision at each grade. The
own checks and the view checks of the base and the ECO revision passed at
both grades. Every layout is new against release 1.6, so the top must take
the new views and balance to the arrivals below.

``make signoff`` fails a rebuild of a base or ECO layout that differs from
its per-layer record on any layer. Revision A's base and ECO revision each
also have metal revision 2, which changes the level codebook by wires on
Metal1 to Metal4 alone (section Metal-only changes).

Views
-----

Each revision has its own folder of views, written from that revision's
routed layout, its constraints and its sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``kalymnos_vlc.gds``
     - Layout with the kit's cells and SRAMs merged in
   * - ``kalymnos_vlc.lef``
     - Abstract with pins, supply straps, obstructions and the pins' antenna
       data
   * - ``kalymnos_vlc.v``
     - Routed netlist, scan chains stitched
   * - ``kalymnos_vlc_pin_order.txt``
     - Every signal pin with its edge, layer and center, in order along
       each edge
   * - ``kalymnos_vlc_CORNER.lib``
     - Timing model at each corner (``slow_1p08V_125C``,
       ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - ``kalymnos_vlc_CORNER.spef``
     - Parasitics of the block at each corner, from the sign-off extraction
   * - ``kalymnos_vlc_func.sdc``, ``kalymnos_vlc_shift.sdc``
     - The block's constraints by mode at 137.5 MHz, with every file they
       source written out in place
   * - ``kalymnos_vlc_func_160.sdc``, ``kalymnos_vlc_shift_160.sdc``
     - The same at the 160 MHz grade, whose only differences are the core
       period of 6.25 ns and the bound on crossings and reset releases

``make views`` writes the base's views into ``build/kalymnos_vlc/views``,
``make eco-views`` the ECO's into ``build/kalymnos_vlc/eco/views``, ``make
metal-views`` and ``make eco-metal-views`` those of the two metal revisions
into ``build/kalymnos_vlc/metal/views`` and
``build/kalymnos_vlc/eco_metal/views``, and ``make hand-off`` all four. Each
target then checks its folder:

- Every file is present and not empty, and every port of the netlist is a
  pin of the LEF and of each timing model.
- The LEF's pins and the pin-order file agree with the layout's DEF in name,
  direction, edge, layer, position (within 5 nm) and order along each edge.
  The LEF's supply straps match the layout's.

``make views-selftest`` feeds both checks a bad folder and passes only if
each fault is named.

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without ``set_driving_cell``, so the fast
model keeps the fast clock-to-output. The stream's clock-to-output in the
views reads as follows, at the first entry of each table (a sharp clock edge
and the table's smallest load, which is the pin's own capacitance in the
model). The latest arc is given at the slow corner and the earliest at the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - Base, run r027 (ns)
     - ECO, run r027 (ns)
   * - ``m_axis_tdata[0]``, slow
     - 2.69
     - 3.07
   * - ``m_axis_tdata[0]``, fast
     - 1.11
     - 1.23
   * - All 90 stream outputs, slow
     - 2.59 to 2.94
     - 2.90 to 3.37
   * - All 90 stream outputs, fast
     - 1.08 to 1.22
     - 1.17 to 1.33

The ECO's arcs are longer because it adds a long wire and a pin buffer
between each stream register and its pin. Every other output has the same
tables in both revisions. The base sizes the stream's registers and port
buffers for the ECO's wire (Kalymnos-VLC design plan, section 160 MHz
grade). The timing models do not depend on the grade, and the grade's SDC
views set the period.

Pins
----

Signal pins are 0.2 x 0.72 um rectangles on the die edge, on Metal3 on the
west and east edges and on Metal4 on the south and north edges. Positions
below are pin centers in um from the die's south-west corner, as the
pin-order files of run r027 give them. They are the same as in release 1.0.
Within each group on the base's edges, bus bits rise with the coordinate.
On the ECO's north edge the stream runs from ``m_axis_tvalid`` at the west
end to ``m_axis_tdata[0]`` at the east end, so its bits fall with the
coordinate.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - Edge
     - Ports
     - Position (um)
     - Pins
   * - West
     - ``coef_valid``, ``coef_data[63:0]``, ``coef_first``,
       ``coef_comp[1:0]``, ``coef_ready``
     - y 706.4 to 1,100.4
     - 69
   * - West
     - Lane 0: ``size_valid[0]``, ``size_bytes[15:0]``
     - y 1,343.2 to 1,752.7
     - 17
   * - West
     - Lane 1: ``size_valid[1]``, ``size_bytes[31:16]``
     - y 1,110.1 to 1,323.8
     - 17
   * - West
     - Lane 2: ``size_valid[2]``, ``size_bytes[47:32]``
     - y 468.3 to 696.4
     - 17
   * - West
     - Lane 3: ``size_valid[3]``, ``size_bytes[63:48]``
     - y 39.1 to 448.6
     - 17
   * - East (base)
     - ``m_axis_tvalid``, ``m_axis_tdata[63:0]``, ``m_axis_tkeep[7:0]``,
       ``m_axis_tlast``, ``m_axis_tuser[15:0]``, ``m_axis_tready``
     - y 1,474.6 to 1,771.1
     - 91
   * - North (ECO)
     - The same 91 stream pins
     - x 1,942.1 to 2,239.2
     - 91
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 930.7 to 1,140.0
     - 18
   * - South
     - ``clk``, ``rst_n``
     - x 1,155.8 and 1,176.0
     - 2
   * - South
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - x 1,187.5 to 1,405.9
     - 83

Every other pin is in the same place in both revisions.
``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are read by nothing inside the
block, so their pins carry no antenna gate area.

Budgets
-------

A port's budget is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers (the next section gives
that arrival). The sign-off port model is an ``sg13g2_buf_4`` driving every
input and 15 fF on every output. Every minimum delay is 0 ns, so hold at the
block's pins is checked against a zero delay outside. The budgets are the
same in ns at both grades, so at 160 MHz the block's side of each ``clk``
port path is 1.023 ns shorter and the top's is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Base (ns)
     - ECO (ns)
   * - Coefficient inputs (``coef_valid``, ``coef_data``, ``coef_first``,
       ``coef_comp``)
     - ``clk``
     - 2.9 in
     - 3.6 in
   * - ``coef_ready``
     - ``clk``
     - 2.9 out
     - 2.9 out
   * - Size reports (``size_valid``, ``size_bytes``)
     - ``clk``
     - 3.3 out
     - 3.3 out
   * - Stream outputs (``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``)
     - ``clk``
     - 2.9 out
     - 4.0 out
   * - ``m_axis_tready``
     - ``clk``
     - 2.9 in
     - 2.9 in
   * - APB inputs
     - ``pclk``
     - 8.0 in
     - 8.0 in
   * - APB outputs
     - ``pclk``
     - 8.0 out
     - 8.0 out
   * - ``scan_in[0]`` in functional mode
     - ``pclk``
     - 2.9 in
     - 2.9 in
   * - ``scan_in[7:1]``, ``scan_out[7:0]`` in functional mode
     - ``clk``
     - 2.9 in and out
     - 2.9 in and out
   * - ``scan_in[0]`` in shift
     - ``pclk``
     - 10.0 in
     - 10.0 in
   * - ``scan_in[7:1]`` in shift
     - ``clk``
     - 10.0 in
     - 10.0 in
   * - ``scan_out[7:0]`` in shift
     - ``clk``
     - 10.0 out
     - 10.0 out

``m_axis_tready`` drives the load enable of the block's output buffer
directly. It is the only input that does not go straight into a register,
and no input reaches an output without passing a register.

``rst_n`` and ``presetn`` have no port delay. Each is bounded to one core
period (7.2727 ns, 6.25 ns at the 160 MHz grade) from its pin to every flop
it reaches, with no hold check. ``test_mode`` and ``scan_en`` are static in both modes.

Clocks
------

``clk`` and ``pclk`` each enter at one pin on the south edge and drive the
block's own trees. The top must deliver its clocks so that its
registers on the block's port paths see the edge when the block's registers
do, which is sign-off's mean arrival below. Sign-off takes that mean over
every register clock pin of the clock, 4,706 for ``clk`` (the SRAMs' clock
pins left out, the 134 spare flops on ``clk`` included) and 170 for ``pclk``
(4 spare flops), and it is the same in both modes and in all four layouts
of revision A. The registers on each clock's port paths are then held
within a window of it. The rows of the own clock-tree check are given for
comparison. The arrivals of the earlier layouts are in their run records.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (run r027)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, sign-off mean arrival
     - 2.080
     - 1.335
     - 0.910
   * - ``pclk``, sign-off mean arrival
     - 0.743
     - 0.474
     - 0.321
   * - ``clk``, own clock-tree check, insertion delay over all 4,730 sinks
     - 2.309
     - 1.517
     - 1.066
   * - ``clk``, own clock-tree check, mean over its 231 port registers
     - 2.160
     - 1.379
     - 0.939

The arrivals are the same at both grades, since the grades share the
layout. Sign-off reads the same arrivals in the ECO revision and the metal
revisions, and the own check reads the ECO revision within a picosecond of
the base.

Inside the block, the register clock pins of ``clk`` arrive within 0.211
ns of each other at sign-off (1.954 to 2.165 ns), the ``clk`` port
registers within 0.126 ns of their mean arrival, both at the slow corner,
and the clock-pin slew is 123 ps at the typical corner, against its limit of
150 ps. The own clock-tree check reads a skew of 0.384 / 0.284 / 0.230 ns
over all 4,730 ``clk`` sinks, the 24 SRAM clock pins included, and its 231
functional port registers within 0.083 / 0.039 / 0.030 ns of their own mean
(slow / typical / fast). The check's skew is the larger because it counts
the SRAM clock pins, which sign-off leaves out. The tree drives the SRAMs
about 0.2 ns ahead of their registers (Kalymnos-VLC design plan, section
Clock tree), and an SRAM clock pin is the check's earliest sink at every
corner. Sign-off's port window counts every register on a port path (245
on ``clk``), and the own check the 231 registers of the coefficient, size
and stream ports.

The own check reads each register about 6% later than sign-off's arrival.
It takes the late arrival with the constraints' 5% derate, and it reads the
kit's standard-cell Liberty, whose input pins have capacitance ranges, while
sign-off reads the flow platform's older copy, which has none. The ranges
add another 1% (run r008). The top must balance to sign-off's mean arrival,
which is the one that the budgets count from, and should allow for the
check's later figures as margin.

In ``shift`` the tester drives ``clk`` and ``pclk`` from one 25 MHz source,
in phase, and the block times them as one synchronous pair.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block. Each also clears the other
domain's side of every crossing. The top can therefore release either reset
at any time, in any order. The minimum lengths are those of the
Kalymnos-VLC interface specification, section Clocks and resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
   * - Both
     - The longer of the two

Test
----

``test_mode`` and ``scan_en`` are tied to 0 in functional operation. In
test, ``test_mode`` at 1 takes both resets straight from their pins and
opens every clock gate, and ``scan_en`` at 1 shifts eight chains, chain *i*
from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 starts with the ``pclk``
flops, followed by a lockup latch and then ``clk`` flops, which is why its
input counts from ``pclk``. In both revisions (run r027), chain 0 holds
593 flops and the lockup latch, and chains 1 to 7 hold 592 flops each.

Only shift is constrained for test. No mode times a capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0, and functional operation with
``test_mode`` at 1 is not specified.

Power
-----

The supply pins are the block's TopMetal1 straps: 22 for ``VDD`` and 22 for
``VSS``, each 5 um wide, running north to south over the whole core height.
Straps of one net are 100.8 um apart and the two nets alternate, so a strap
of the other net lies every 50.4 um. The first ``VSS`` strap is centered at
x = 50.08 um and the first ``VDD`` strap at x = 100.48 um, in the LEF of both
revisions.

Below them the block has Metal1 rails along the cell rows, joined to
TopMetal1 by via stacks where they cross it, and 2 um Metal5 straps running
east to west at a pitch of 30.24 um, which also feed the SRAMs' Metal4
supply pins. Nothing is drawn on TopMetal2.

The LEF obstructs Metal1 to TopMetal1 over the whole block, pins included,
so the top reaches the supply straps only from TopMetal2. We expect the top
to run TopMetal2 straps east to west across the block and drop TopVia2 onto
every TopMetal1 strap it crosses. This connection has not been built or
checked at a top yet.

The block expects TopMetal2 straps 10 um wide, VDD and VSS each at a pitch of
200 um and 100 um apart, which cross every TopMetal1 strap of their net nine
times (198 crossings a net). Sign-off feeds each supply only at those
crossings, at the points listed in the sign-off configuration's power
sources, and reads a static drop of 0.101% on VDD and 0.065% on VSS at
137.5 MHz and 0.118% and 0.075% at 160 MHz in every layout of revision A
(run r027), against the specification's 3% per rail. Sign-off loads the
grid with each cell's average power over the whole workload run at the
grade's clock (54.91 mW with the SRAMs at 137.5 MHz, 63.76 mW at 160 MHz in
the base). Full load draws
about a quarter more, and its drop was not computed. A sparser top grid
raises the block's share, because the drop along a TopMetal1 strap grows
with the distance between its feed points.

The block's share of the chip's static drop budget is its own 3% per rail,
measured from the crossings. The top's drop from its pads to the crossings
adds to it, so the chip's budget must hold 3% plus the top's own drop, and
a top that spends more than its remainder must tighten the block's share.

TopMetal2 over the block is entirely the top's. The kit's TM2.bR rule
(5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um) applies to the top's own straps there, and the block
adds no shape that the top must space from.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure (typical corner)
     - Base, run r027, 137.5 / 160 MHz
     - ECO, run r027, 137.5 / 160 MHz
     - Source
   * - Standard-cell power at full load
     - 36.169 / 42.034 mW
     - 36.176 / 42.042 mW
     - own idle-power check
   * - Standard-cell power at idle (clock running, no coefficients)
     - 3.756 mW (10.4%) / 4.321 mW (10.3%)
     - 3.756 mW (10.4%) / 4.321 mW (10.3%)
     - own idle-power check
   * - Full load with the SRAMs
     - 69.118 / 80.374 mW (32.949 / 38.340 mW in the SRAMs)
     - 69.124 / 80.381 mW
     - own idle-power check
   * - Idle with the SRAMs
     - 4.101 / 4.721 mW (0.344 / 0.400 mW in the SRAMs)
     - 4.101 / 4.721 mW
     - own idle-power check
   * - Whole workload run, SRAMs included
     - 54.91 / 63.76 mW
     - 54.92 / 63.77 mW
     - sign-off power

Full load and idle are windows of the testbench's workload run, while
sign-off averages the whole run. The idle share moves by a few tenths of a
percent between builds of the same scripts, as the run r005 record
explains. Full-load power at 160 MHz is 1.16 times that at 137.5 MHz, as
the clock ratio gives, and the idle share stays the same within a few
tenths.

The ECO revision
----------------

The ECO is a script on the base's routed database. Compared with the base:

- The 91 stream pins, ``m_axis_tready`` among them, stand on the east half
  of the north edge on Metal4 instead of the east edge.
- The coefficient inputs have 3.6 ns and the stream outputs 4.0 ns outside
  the block. ``m_axis_tready`` keeps 2.9 ns.
- Buffers are added between the stream's registers and its new pins, and
  at most 5% of instances are added or moved in all.

The outline, every other pin, the supply straps, the clock tree with its
gates and the SRAM placement are those of the base. The ECO's sign-off
configuration holds the pins and the pin order of the base, the stream's
pins excepted, and the pin-order files of the two revisions differ only in
the stream's rows.

The ECO of run r027 was made on the routed database of the base in the
same build. Its whole sign-off runs passed with 30 checks at each grade,
DRC, LVS and the check of what the ECO may change included, and the
equivalence checker proved its netlist equal to the RTL with shift held off.
Besides the clock-to-output and the power given above, the figures that
differ between the revisions are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run r027
     - ECO, run r027
   * - Placed standard cells, fill left out
     - 36,913
     - 37,004 (91 pin buffers added, none moved)
   * - Utilization
     - 53.41%
     - 53.43%
   * - Worst stream output setup slack, functional mode, slow, 137.5 / 160 MHz
     - met with the base's 2.9 ns budget
     - +1.628 / +0.605 ns (``m_axis_tkeep[6]``, 4.0 ns budget)
   * - ``m_axis_tready`` setup slack, slow, 137.5 / 160 MHz
     - met
     - +1.335 / +0.313 ns

Setup slack (+1.143 ns at 137.5 MHz and +0.120 ns at 160 MHz at the slow
corner, a ring SRAM's read data into the assembler), hold slack (+0.106 ns at
the fast corner), the clock arrivals, skew and tree, the static IR drop, the
scan chains and the idle share are the same in both. The ECO's port slacks
were read in OpenSTA with the kit's Liberty on sign-off's parasitics, with
each grade's ECO constraints. The kit's Liberty reads input ports 0.04 to
0.16 ns lower than sign-off does (run r014).

Metal-only changes
------------------

Both revisions carry spare cells and a revision register, so that a change
of function found after the base layers are frozen can be made in metal
alone. The spare groups, their sites and contents, and the shared ties that
pay for them are given in the Kalymnos-VLC design plan, section Metal-only
changes. Each revision's views hold its spare report
(``kalymnos_vlc_spares.rpt``): every group's site and cells, the distance
from every register to the nearest group with a flop of its clock, and the
count and area of the spares. A metal revision's report also lists the
spares that it takes, by lane.

REVISION (APB offset 0x1C, read-only) gives the metal revision in bits 3:0
(METAL). It reads the same in every state of ``rst_n``, and from the first
access that completes after ``presetn`` (Kalymnos-VLC interface
specification, section APB registers). A decoder of the coded stream must
read it, because the level codebook depends on it (Kalymnos-VLC interface
specification, section Coded format).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - METAL
     - Layouts
     - Decoder
   * - 0
     - The base and the ECO revision, as built from the RTL
     - Five-row level codebook
   * - 1
     - The trial metal revision of release 1.3, never handed off
     - Never seen in a delivered part. Treat it as unknown
   * - 2
     - Metal revision 2 of revision A's base and ECO revision
     - Six-row level codebook

No other value has been delivered. The interface specification has later
metal revisions keep the sixth row.

Making a change
~~~~~~~~~~~~~~~

A metal-only change is made on each delivered revision, starting from its
released layout. Metal revision 2 serves as the model:

#. Write the change of function as a patch in ``eco/`` against the
   released ``rtl/`` and ``tb/`` (the RTL, the model and the bench's list of
   cases), with its known-answer cases in ``tests/cases``.
   ``make revision2-sources`` (``eco/revision2.mk``) applies it to a copy in
   ``build/kalymnos_vlc/revision2`` and stops on a hunk that does not apply
   exactly. The metal design files (``design_metal.json``,
   ``design_metal_160.json``) read the copy and define
   ``KVLC_METAL_REVISION`` as the new METAL value, so the bench, the RTL
   check and the proofs of the metal configurations see the new function and
   the new REVISION value. The released sources stay as they are, so make
   still rebuilds the released layouts from them.
#. Write the change file as ``flow/metal_revision2.tcl`` is written. It
   declares its layers before the run (Metal1 to Metal3 with Via1 and Via2,
   and Metal4 with Via3 only with the reason written there, because each
   declared layer is a new mask; metal revision 2 on the layouts of the
   mended RTL declares them), names the routing layers and gives each
   pin move as an instance, a pin and a target. A target is the net on
   another pin, a net of the released layout by name, which must exist, or
   a new net, which must not. New gates come from the spare group nearest
   the logic and a new constant from a tie cell. No instance is added, moved
   or resized, and no clock net changes. A REVISION bit is moved by
   exchanging the nets of its tie-high and tie-low. The file also lists the
   spares that it takes by lane, for the spare report and the changed-path
   check.
#. Choose only nets that already lie on the declared layers, since a
   changed net is routed again whole. A spare whose tie net runs on Metal4,
   or a released net routed on Metal4, cannot take part without a Metal4
   edit (Kalymnos-VLC design review, rows V7 and V8). Nets are named by
   their synthesized names, which every new netlist gives to other nets,
   so a change file serves only the layout that it was written for;
   ``scripts/net_signatures.py`` finds the nets of a needed function in a
   layout's netlist.
#. Run ``make metal`` for the base (``build/kalymnos_vlc/layout`` into
   ``build/kalymnos_vlc/metal``, against ``runs/layers_base.txt``) and
   ``make eco-metal`` for the ECO revision (``build/kalymnos_vlc/eco`` into
   ``build/kalymnos_vlc/eco_metal``, against ``runs/layers_eco.txt``). Each
   runs these steps in order, and stops at the first that fails:

   - The per-layer check of the start's GDS against the record, because
     the new masks must fit the released ones.
   - The edit, which refuses a changed net with wire on an undeclared layer
     and checks that every changed net keeps one driver.
   - The route of the changed nets in a scratch copy in which every other
     net is held as special wiring.
   - The finish, which puts the new wires back, reports each changed net's
     length, layers and worst antenna ratio against its limit, stops on a
     new net over 200 um that a ``buf_4`` does not drive, and runs the
     antenna check and the router's DRC.
   - The net-by-net comparison with the start (``metal-compare``).
   - The comparison of the revision's GDS with the record, in which only
     the declared layers may differ (``metal-layers``).

#. Run ``make synth-metal``, which synthesizes the copy into
   ``build/kalymnos_vlc/synth_metal``. The metal configurations compare the
   revision's netlist with it.
#. Sign each metal revision off at both grades. ``kalymnos_vlc_metal`` and
   ``kalymnos_vlc_metal_160`` start from the base,
   ``kalymnos_vlc_eco_metal`` and ``kalymnos_vlc_eco_metal_160`` from the
   ECO revision with the ECO's constraints. Each frozen table starts from
   the routed database that the change started from, keeps the base layers,
   placement, clock tree, pins, pin order and outline, and lists every metal
   and via layer that the change file does not declare.
   ``make metal-layers-list`` checks those lists against the change file.

``make signoff`` builds revision A's four layouts, the copy's netlist and
revision B's two layouts, signs off the twelve configurations in three
batches of four, and runs the own checks of both metal revisions at each
grade (``metal-checks``: the layout checks, the changed paths, scan shift,
the four-state run, idle power, and the port slack of the ECO revision's
metal revision). It then writes the spare reports, checks every layer
record and the frozen layer lists, and writes the final report and the
views of all six layouts.

A later change that starts from a metal revision's layout needs that layout
recorded layer by layer first. Only the METAL 0 layouts are recorded.

Metal revision 2
~~~~~~~~~~~~~~~~

Metal revision 2 (METAL 2) adds a sixth row to the level codebook. After a
previous magnitude of 32 or more, a level is coded with *k* = 5 (Kalymnos-VLC
interface specification, section Coded format). One change file makes it on
both revisions, since the ECO revision has the base's cells in the base's
places. The trial revision of release 1.3 (METAL 1) is superseded, and it is
built only from release 1.3's commit.

Each lane's ``level_k[0]`` must load 1 when a pair loads the class and
``class_value``, the magnitude less one, is 31 or more. Each lane takes its
gates from the spare group nearest its codebook registers, and reuses nets
of the released compares that hold the needed function, found by
simulating the netlist of the layout that is changed
(``scripts/net_signatures.py``). The change file of the layouts of the
mended RTL is ``flow/metal_revision2.tcl``; that of releases 1.3 to 1.6
named nets of their netlist and is kept in ``retired/``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 26 44

   * - Lane
     - Spare group, distance from the register (um, along the wire to the
       group's middle)
     - Gates
     - Where the term enters
   * - 0
     - ``lane0_band2``, 155
     - 4 NAND2, NOR2, MUX2
     - The compare is built from partial ORs of the high bits; ANDed with
       the load net, it selects the group's tie-high in place of the
       released D value through the MUX2
   * - 1
     - ``lane1_band2``, 129
     - 2 NAND2, NOR2, OAI21, inverter
     - At the hold input of the O21AI that drives D, because lane 1's D net
       runs on Metal4 and the lane has no load net of its own
   * - 2
     - ``lane2_band0``, 44
     - NAND2, NOR2, OAI21, MUX2
     - The MUX2 selects the group's tie-high in place of the released D
       value
   * - 3
     - ``lane3_band2``, 23
     - 2 NAND2, NOR2, AOI21, inverter
     - An AOI21 of the load, the compare and the released D value, then the
       inverter

REVISION bit 1's tie-high and tie-low exchange nets, so bit 1 reads 1. Bit
0 stays at its tie-low.

The change takes 20 spare gates and changes 64 nets: the new nets, the
released nets that gain a load, and the group tie nets that lose pins. It
declares Metal1 to Metal4 with Via1 to Via3, because every copy of lane 1's
OR of bits 16 to 6, lane 2's ``class_value[3]`` and lane 3's
``class_value[4]`` runs on Metal4 in these layouts; only those seven layers
differ from the start, and every cell, the clock tree and the pins are as
in the start. The longest new net, lane 0's D net, is 149.1 um and the
longest reused net, lane 3's ``class_value[5]``, 174.8 um, the same in both
revisions; the worst antenna ratio of a changed net is 40.9 against 200. No
port path passes the changed logic, so the pins and budgets above hold for
both metal revisions. The changed paths' slack is in run r027, and every
other figure of the views' tables is the start's.

Revision B
----------

Revision B is the same RTL laid out again, from a netlist of its own, with
fewer added cells and less area (Kalymnos-VLC design plan, sections
Revision B, Revision B at release 1.6 and Revision B on the mended RTL).
Its function, ports, pin places and order, budgets, outline, macro places,
power grid and REVISION (0) are those of revision A, and its ECO revision
moves the same pins in the same way. A top takes revision B's views in
place of revision A's, from ``build/kalymnos_vlc_b/views`` and
``build/kalymnos_vlc_b/eco/views`` after ``make signoff``. What differs:

- the netlist, which revision B synthesizes at the highest effort and which
  is proved equivalent to the RTL, so the instance names of the logic are
  revision B's own;
- the placement, the clock tree below its taps, the designed trees of
  ``scan_en``, ``test_mode`` and the resets, and every clock arrival, so
  the top balances to revision B's own timing models;
- the scan chains, which revision B orders by clock leaf after its tree, so
  the chains' order is revision B's netlist, with the same eight chains, the
  same ports and the ``pclk`` flops at the head of chain 0;
- the spare groups, which stand by the same rules near revision B's
  registers (75 groups against revision A's 69), and the spare report that
  names them;
- power: 33.826 mW of standard cells at full load and 3.695 mW idle at
  137.5 MHz (run r027), 6.5% less than revision A at full load;
- hold, +0.080 ns at the fast corner in sign-off against revision A's
  +0.106 ns.

Revision B is handed off from release 1.7 (commit 9dd0e03, run r027). Its
four configurations passed sign-off there, with 29 checks on the base and
30 on the ECO revision at each grade, and its base and ECO revision hold
582,375 and 583,201 um2 of standard cells. The revision B layouts of
earlier releases are described in their run records.

Layouts before the APB mends
----------------------------

Every layout of release 1.7 is built from the RTL with the APB mends
(Kalymnos-VLC design review, rows A1 and A2). Those of release 1.6 and
earlier are not, and software that drives a part made from one of them
should allow for both faults:

- A SLICE_COUNT and PICTURE_COUNT pair read back to back right after
  another counter read can come from two snapshots. A pair read alone, or
  after any access to another register, comes from one, so a read of
  STATUS before each pair avoids the fault.
- STATUS.BUSY can read 0 for one read while the core holds a complete
  slice. Reading BUSY 0 on two reads with at least one other access between
  them avoids acting on it.

What the views leave out
------------------------

- The timing models cover functional mode only. Shift is timed with the
  shift SDC view on the netlist and its SPEF.
- The timing models carry no power tables. Use the figures above.
- The timing models drop path exceptions given with ``-through`` or
  ``-to``. The block's only such exceptions bound its internal crossings,
  which no port path passes.
- The SDC views read the sign-off command's SDC helper for the mean clock
  arrival, so they load only where that command is installed.
- The timing models are written with the kit's standard-cell Liberty
  (revision 0.1.4), while sign-off times the block with the flow platform's
  copy, an older revision (0.1.3). This is a known difference. Compared
  table by table, the two files differ by at most 4.2 ps in a cell delay at
  the slow corner and 1.4 ps at the fast corner, 15 ps in an output
  transition, 2.8 ps in a setup or hold table and 5.4% in a pin capacitance
  (``RESET_B`` of the scan flops). The kit's copy also gives each input pin
  a capacitance range, which OpenSTA reads at its top on late paths, so the
  views' input-port arcs are up to 0.16 ns more pessimistic than sign-off's
  timing (run r008). How far this moves each arc in the views was not
  measured. In revision B's ECO revision at 160 MHz the own port report
  reads the path from ``m_axis_tready`` at -0.043 ns on the kit's copy and
  at +0.041 ns, sign-off's figure, on the platform's copy (run r027). The
  SRAM models that the two read are the same.
- The kit has no SRAM model at -40 C, so the fast timing model holds the
  SRAMs' -55 C model, as sign-off's fast corner does.
- The LEF obstructs Metal1 to TopMetal1 over the whole block, free tracks
  included.
- The GDS holds filler cells but no metal density fill.
- The SPEF views are the block alone. Coupling to the top's TopMetal2 over
  the block is not in them.
- No view lists the scan chains. They are stitched in the netlist, which is
  the reference for their order.
