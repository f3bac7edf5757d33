Kalymnos-VLC design plan
========================

Kalymnos-VLC is the entropy coder of the recorder's intermediate codec. It
takes quantized coefficients four per beat, codes each slice in one of four
lanes and streams the coded slices in picture order to the DMA writer. It is
built flat as one level, ``kalymnos_vlc``, in IHP SG13G2 at 137.5 MHz, and is
re-closed later by one ECO that moves the output stream. What is seen at the
ports and registers, including the coded format, is specified in the Kalymnos-VLC interface
specification; this note covers the units, the
clocking, the floorplan and the budgets.

The RTL was frozen at commit caef2cb. From there on, an RTL change needs a
reason from a report, a review or a failing test, and its commit states it.
The one change since is the clock gate on the assembler's output entries
(commit 8be8ed1), for idle power.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Instance
     - Function
   * - Coefficient distributor
     - ``u_dist``
     - Registers the input at the west edge, counts beats, checks tags, writes
       slice *n* into a free bank of lane ``n mod LANES``
   * - Lane
     - ``u_lane[i]``
     - Reads its full bank in coding order, codes DC and AC, packs the codes
       into its ring, reports the slice size
   * - Slice assembler
     - ``u_asm``
     - Drains the rings in slice order onto the AXI4-Stream with TKEEP, TLAST
       and the size in TUSER; counts slices and pictures
   * - APB registers
     - ``u_apb``
     - APB3 slave on ``pclk``
   * - Clock-domain crossings
     - ``u_cdc``
     - Configuration into ``clk``, status and counters into ``pclk``, each
       domain's reset into the other

A lane contains, in pipeline order, the bank controller with two
``sram_sp_256x64`` wrappers, the scan-order address generator, the
coefficient classifier, the codebook selector, the codeword encoder, the bit
packer, the ring controller with two ``sram_2p_256x32`` wrappers side by side
(256 words of 64 bits) and its table of slice ends, and the size reporter.
Clock gates, synchronizers and reset synchronizers stand behind wrappers of
their own.

The lane count is the package parameter ``LANES``. We planned four lanes and
about 32,000 cells, three quarters of them in the lanes, and accept three if
the first synthesis comes out nearer 32,000 with three. The count and the
choice are recorded in ``runs/``.

With ``LANES`` at four, its largest planned value, synthesis gives 26,037
standard cells (23,681 without the buffers it adds), and the routed layout
39,526 with the clock tree, scan lockup, hold and repair buffers, not
counting fill (run r010). The planned size is therefore about 26,000 cells
at synthesis and 39,500 routed, near the estimate of 32,000 between the two.
The locked limits' cell count of 64,000 is a ceiling on the synthesized
count, twice the estimate, because synthesis settings alone move the count
by about half. It is not a planned size, and the design is neither padded
nor cut to it.

Lane pipeline
-------------

A lane reads one coefficient every cycle, 1,024 reads a slice, each read a
64-bit bank word of which one 16-bit coefficient is used. Nothing after the
bank read stalls. The read stage is held instead when the ring cannot take
what the pipeline may still write, when the table of slice ends has no entry
left for a new slice, or when the next bank is not full yet.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - E0
     - bank read
     - Address register at the bank's address pins
   * - E1
     - capture
     - Bank data captured at the data pins with no logic in front
   * - E2
     - select
     - Bank and coefficient select, 2 x 64 to 16 bits
   * - E3
     - classify
     - Sign, magnitude, zero run, DC difference, end of component
   * - E4
     - codebook
     - Parameters from the registered previous run, level or DC value
   * - E5
     - encode
     - One code of up to 64 bits and its 7-bit length; slice length sums
   * - E6
     - pack
     - Shift by the registered bit position into 128 bits of staging
   * - E7
     - ring write
     - A full 64-bit word to the ring, data register at the ring's pins
   * - E8
     - size
     - Slice size registered at the west edge

The two one-cycle loops are the packer's bit position and the codebook
choice, and the choice reads only registered values. The interface
specification shows that the longest code a coefficient can produce is 49
bits and that the first code of a slice is at most 35 bits. A code is 0 to 64
bits long, so the length has 7 bits and bit 6 of position plus length marks a
full word. Because a slice's first code is shorter than a word, the partial
last word of a slice can be written in the cycle after its last code while the
next slice starts at bit 0, and one ring write a cycle is enough.

The table of slice ends holds four entries. An entry is reserved at a slice's
first read and freed when the assembler sends the slice's last word, so the
ends still in the pipeline are counted. Near-black slices with the stream
held then stop the lane at its fifth slice instead of overflowing the table.

The size is final at E7 and registered at E8, eight cycles after the read of
the slice's last coefficient, two inside the ten that the interface allows.

Throughput
~~~~~~~~~~

A slice arrives in 256 input cycles and a lane needs 1,024 cycles to code it,
so four lanes keep pace with an input that never stalls, and the bank
hand-over costs no cycle. The stream carries 8 bytes a cycle, 2,048 bytes in
the 256 cycles of a slice, so four coefficients a cycle hold while the coded
slices average up to about 2,000 bytes (interface specification, section
Back-pressure). 1080p60 10-bit 4:2:2 needs about 249 million coefficients a
second, 1.8 a cycle at 137.5 MHz, so four lanes give about twice the need.
Larger slices are taken without a stall while the coefficient rate times the
coded bytes a coefficient stays within the 8 bytes a cycle that the stream
carries, that is up to 8 x 1,024 / *S* coefficients a cycle for slices of *S*
bytes: 2.27 for slices of 3,600 bytes, and the 1.8 that 1080p60 needs for
slices up to about 4,500 bytes. With three lanes the margin falls to 1.6
times.

Distributor, assembler and rings
--------------------------------

The distributor drives ``coef_ready`` from a register and keeps a two-entry
skid buffer. It fills a lane's banks in turn and starts a bank only when the
lane reports it free. A slice abandoned when the enable falls gets no
completion, so its bank is simply filled again by the lane's next slice.

Each ring holds 256 words. The packer writes on port A and the assembler
reads on port B. The assembler reads the lane of slice *n* until that slice's
last word, then the next lane. A lane whose slice is not being drained goes
on coding until its ring is full, so only the lane of the current slice
waits for the stream, and in-order draining cannot deadlock.
``m_axis_tready`` drives the load enable of the two-entry output buffer
directly, since a registered ready would drop or repeat a beat.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``clk``
     - 7.2727 ns (137.5 MHz)
     - ``func``
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - ``func``
   * - ``clk``, 160 MHz grade
     - 6.25 ns (160 MHz)
     - ``func``
   * - ``clk`` and ``pclk``
     - 40 ns (25 MHz), in phase, from the tester
     - ``shift``

The 160 MHz grade is the same layout signed off with the core clock at
6.25 ns. Its locked limits differ from the specification's only in that
period, in the bound on crossings and reset releases (one core period) and in
a throughput goal of at least 600 coefficients a microsecond. ``pclk``, scan
shift, uncertainty, derates, corners and every port budget in ns stay as
they are. The grade's mode constraints (``constraints/160``) set the period
and source the shared files.

Resets are asserted asynchronously and released through two-flop
synchronizers in each domain. Each reset also clears the other domain's side
of every crossing at once. Configuration crosses by a request and
acknowledge handshake with a held word, enable and status bits by two-flop
synchronizers, and the counters by a handshake snapshot. The rules seen at
the ports, including each reset's minimum length, are in the interface
specification.

``test_mode`` takes each reset from its pin and opens every clock gate. In
``shift``, ``scan_en`` is 1 and eight chains shift. The ``pclk`` flops stand
at the head of one chain behind a lockup latch.

Clock gates sit at the root of each lane, of the assembler's logic and of
its output entries, of each lane's write registers in the distributor, of the distributor's skid buffer
and slice state, of the APB register file, and of each word that crosses
between the clocks (the held and captured configuration, the counter
snapshot and its copy). Each gate is also open while its domain is in reset.
The counter snapshot is taken only when a counter has changed, so the
crossing rests at idle. With no coefficients offered every lane, the
assembler and the distributor stop, so only the trunk, the gates, the input
port registers and a few control flops toggle. The coefficient input
registers and SRAM clock pins are on ungated branches, whose trees are built
of small buffers because they run at idle too.

The first routed layout read 20.6% of full-load power at idle, with only the
lane, assembler, write-path and APB gates (run r004). The added gates and the
smaller always-on trees brought it to 13.2% (run r005). The clock-tree
section gives the step of release 1.1.

Floorplan
---------

The outline follows from 53% utilization, counted as standard cells after
scan insertion plus macros over the core area, at 1.25:1 with the long side
east to west.

The outline was fixed at RTL freeze from the areas of run r005: a core of
2230.56 x 1784.16 um in a die of 2250.72 x 1806.84 um (4,066,691 um2). The
locked limits hold it as a goal on the die area of at most 4,070,000 um2.
From then on the outline is an input of the floorplan script, so a later
netlist moves the utilization and not the outline. The floorplan prints the
utilization that results, counted at the routed area, and the floorplan and
outline checks hold it within one point of 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Bank macro (8)
     - 784.5 x 118.8 um, 0.745 mm2 together
   * - Ring macro (8)
     - 702.8 x 137.0 um, 0.770 mm2 together
   * - Macros
     - 1.516 mm2
   * - Standard cells at placement (planned)
     - about 0.59 mm2
   * - Core at 53%
     - (1.516 + 0.59) / 0.53 = 3.97 mm2, about 2.23 x 1.78 mm

The core is cut into five vertical strips from west to east:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width
     - Contents
   * - West logic
     - about 110 um
     - Input registers, distributor, size registers
   * - Bank column
     - 784.5 um plus halos
     - Two banks a lane
   * - Center
     - about 480 um
     - Lane coders and packers, clock root, APB and crossings at the south end
   * - Ring column
     - 702.8 um plus halos
     - Two ring macros a lane
   * - East logic
     - about 110 um
     - Assembler, output buffer and registers in the northern half

110 + 784.5 + 480 + 702.8 + 110 um and four 10 um halos make 2.23 mm. The
strip widths are set from the cells each strip holds, so that no strip's
placement density is far above the average.

Each lane has a horizontal band, lane 0 at the north, about 445 um tall.
In each column a band holds its two macros, the upper one R0 with its pins
facing down and the lower one MX with its pins facing up, so the pair shares
one pin channel. Macros of neighbouring bands stand back to back. The macro
pins run the full width of the bottom edge, so each data capture and data
drive register is placed in the channel beside its pin. A band of banks is
237.6 um of macros and a band of rings 274 um, which leaves 207 um and 171 um
for the channel and the back-to-back gaps. A partial placement blockage keeps
the channels' density low enough for the pin escapes.

The distributor's skid buffer feeds every lane, and placement puts it at the
west strip's east edge beside the coefficient pins, next to the mouth of the
lane 2 bank channel. Its wires meet the lane buses there, so the last 40 um
of the strip beside the coefficient pins are held to 15% density during
global placement, which spreads the skid buffer westward (run r006).

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so nothing
crosses a macro column north to south. Vertical traffic runs only in the
three strips, and the data flow needs it only at the distributor's fan-out
and the assembler's fan-in.

Pins are placed by side and range: coefficients and size reports on the west
edge, each lane's size report beside its band; the stream on the east edge in
its northern half; APB and scan on the south edge; ``clk`` and ``rst_n`` in
the middle of the south edge.

With three lanes the core would be about 2.02 x 1.61 mm with the macro
columns unchanged, so the strips would shrink to about 530 um together and
the three 537 um bands would take part of the lane logic in their channels.
That variant would be checked by a trial placement before it is chosen.

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 horizontal straps over the whole core, and TopMetal1
vertical straps that are the block's supply pins. The rails join TopMetal1
through via stacks wherever they cross it, since Metal5 runs parallel to
them. Over the macros the Metal5 straps join the macros' Metal4 supply pins,
and their pitch stays below the height of those pins' regions (about 38 um).
The TopMetal1 straps are placed so that none stands in the west mouth of a
bank channel, since each drops a via stack onto every rail that it crosses
and the mouths carry the distributor's buses (run r006).
Nothing is drawn on TopMetal2. The top joins the TopMetal1 straps from its
own TopMetal2 straps where they cross. We plan for TopMetal2 straps 10 um
wide, VDD and VSS each at a 200 um pitch and 100 um apart, which gives 198
crossings a net, and sign-off feeds each supply only at those crossings.
Static IR drop must stay within 3% per rail from there. The top's own drop
to the crossings adds to it, as the integration notes say.

Clock tree
~~~~~~~~~~

``clk`` enters at the south edge of the center strip. Two large buffers carry
it 890 um to the middle of the die, where every branch starts with a head
buffer of its own, so the middle drives only short stubs. The branches run on
Metal4 and Metal5 with a buffer at least every 900 um to seven taps: one a
band in the center strip, level with its channels, one in each edge strip,
and one for the assembler. The east branch crosses the ring column on Metal5
in one step, since no cell can stand over the macros. A tree rising from the
south with taps at four heights would put about 0.5 ns between lane 3 and
lane 0.

Each tap drives the clock gates right below it, one head buffer for its
ungated registers, and the SRAM drivers of its band. A gate whose registers
hold port registers and others drives one head buffer for each part, so
the port registers are balanced as a group of their own. Below every gate
and head buffer the registers get a tree of our own:

- The registers are split by position into clusters of eight, the Liberty
  fanout limit, by cuts across the longer side of each box that keep whole
  clusters on each side. Each cluster gets a buffer at the center of its
  box, which makes its longest wire as short as it can be, and the buffers
  are clustered the same way until one remains.
- A buffer is the smallest whose load limit covers its pins and the star of
  wires from its center (0.145 fF/um). Ungated trees switch at idle, so they
  take one size smaller.
- A clock gate is too weak for long wires, so its tree's root buffer stands
  at the gate's output.

A lane's 765 registers take four levels below its gate (root, 2, 12 and 96
buffers). The tree builder of release 1.0 built six, starting with a small
buffer at the gate.

The latencies are balanced on global routes, in this order:

- The taps, by delay buffers in front of each branch, to the latest tap.
- Inside each tree, the buffers of one level are sized so that each branch's
  mean comes nearest the mean of its group, the upper level first.
- The groups, by delay buffers in front of each gate or head and by the size
  of its root or head. The target is the latest group's mean without the
  delay buffers in front of it, so a group that took buffers in an earlier
  round gives them back when it has become the latest. The output entries
  that drive the stream pins are held 0.06 ns early, the shift that they
  showed from the global routes to the routed layout (run r009).
- Each SRAM driver, to lead the registers on its macros' pins by 0.2 ns.

The repairs move registers, so the branches and groups are balanced again
after them, within the base flow. The ECO's repairs run on the frozen tree
and move no clock sink.

Sign-off times the slow corner at the extraction's capacitance times 1.12
and the fast corner at 0.88 (its note on the ``corners`` check). The clock
and routing stages scale the platform's layer capacitance the same way, so
the balance and the repairs judge the wires as sign-off will. Release 1.0
balanced at nominal capacitance, and its insertion delay grew 1.134 times
from the flow's final report to the own check on sign-off's parasitics.

The targets hold at the slow corner on sign-off's parasitics, over every
sink with the SRAM clock pins included. Insertion delay must stay within
2.5 ns and skew within 0.5 ns, below the specification's 3.0 and 0.6 ns,
because chip integration balances to the insertion delay. The port
registers stay within 0.1 ns of their mean at every corner. The skew is
budgeted as the SRAMs' lead of 0.2 ns plus the spread of the registers'
arrivals. The release run reads a skew of 0.497 ns at slow (run r010), so
the spread is about 0.29 ns and the budget has little margin. The lead
adds margin to the rings' read paths and cuts the hold repair on the SRAM
inputs. A lead of 0.35 ns put the skew at 0.648 ns in release 1.0, and one
of 0.25 ns gave 0.567 ns at a setup cost of 0.26 ns (run r006). The new
trees leave the read paths with more margin than release 1.0 had, so the
lead was cut again. The hold repair aims at 0.1 ns on placement and global
routes, because hold into the SRAM inputs reads up to 0.10 ns less at
sign-off there (run r012), and the repair after routing aims at 0.06 ns on
the extraction, which reads hold 0.03 to 0.05 ns worse than sign-off.

Release 1.0 read 14.0% of full-load power at idle. Its own report by tree
part (run r008) put 43% of the idle power in the clock pins of 410 ungated
registers and 32% in their trees, 10% in delay buffers and 10% in the trunk,
branches and taps. The assembler's 172 output entries were the largest
ungated group, and their D and Q stay still at idle, so the data, keep and
tag bits of both entries now have a gate of their own. It opens while the
word FIFO holds a word or the second entry is full, which covers every load
of those bits, and never reads the stream ready. The two valid flags stay on
the free clock, so the entry on the pins is emptied when its beat is taken
even with the FIFO empty. The gate stands at the east tap, beside its
registers. The new trees need fewer delay buffers because the groups' own
latencies are closer together.

After the gate, 238 registers remain ungated (run r010): the coefficient
input registers and the distributor's control, the lanes' size reports, the
assembler's valid flags and slice-end state, the APB block, and the
synchronizers and handshake state of the crossings. The SRAM drivers also
run at idle, since the macros' clock pins are not gated.

The ECO keeps the base's tree, gates and SRAM placement, and its frozen
table holds this tree. In ``shift`` the same tree clocks every chain, and
the ``pclk`` flops at the head of chain 0 hand over through the lockup latch.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner, 137.5 MHz
     - 160 MHz grade
   * - SRAM read to capture
     - 7.27 - 5.66 (clock to data with 5% derate) - 0.22 = about 1.4 ns for
       wire and setup, so capture registers sit at the pins
     - 6.25 - 5.66 - 0.22 = 0.37 ns plus the SRAM's lead on the register,
       about as much as a scan register's setup (0.33 to 0.37 ns): the
       register must stand at the pin with no buffer in between
   * - Coefficient input
     - 7.27 - 2.9 - 0.22 = 4.15 ns; 3.45 ns after the ECO's 3.6 ns
     - 3.13 ns; 2.43 ns after the ECO's
   * - Stream output
     - 4.15 ns; 3.05 ns after the ECO's 4.0 ns at the north edge
     - 3.13 ns; 2.03 ns after the ECO's, of which the ECO's pin buffer and
       wire take about 0.3 ns
   * - ``m_axis_tready`` to the output entries
     - 4.15 ns
     - 3.13 ns; the ECO's pin buffer and wire take about 0.22 ns of it
   * - Size output
     - 7.27 - 3.3 - 0.22 = 3.75 ns
     - 2.73 ns
   * - APB
     - 20 - 8 - 0.22 = 11.78 ns each way
     - the same
   * - Crossings (``func``)
     - ``set_max_delay`` of one ``clk`` period with hold false paths
     - 6.25 ns
   * - Crossings (``shift``)
     - Both clocks at 40 ns from one source, timed as synchronous with
       their propagated latency
     - the same

In ``shift`` every flop loads its scan input, so the scan hop from the
``pclk`` flops through the lockup latch to the ``clk`` flops is the one path
between the clocks that works there, and it is timed for setup and hold at
both corners. The functional inputs of the ``clk`` flops that take a word or
a level from ``pclk`` carry nothing that is captured in ``shift``, and their
hold checks against ``pclk`` are dropped in that mode alone, since the
``pclk`` tree is about 0.7 ns shorter than the ``clk`` tree.

The block is one flat level, so the sign-off command's timing, which reads
the whole layout with its extracted parasitics, is the flat timing of the
block; no separate flat analysis across levels is needed.

The input registers sit within about 100 um of their pins, so the ECO's
later input delay needs no change there. The stream's output registers sit in
the north-east, within about 500 um of both pin sites, with whitespace along
the east half of the north edge for the ECO's buffers.

160 MHz grade
~~~~~~~~~~~~~

Release 1.1 timed at 6.25 ns misses only on the ring SRAMs' read data into
the assembler's capture registers (-0.113 ns), and keeps +0.095 ns on the
banks' read data and +0.128 ns on ``m_axis_tready``. In the ECO,
``m_axis_tready`` from the north-east pins misses by 0.088 ns and the stream
outputs keep +0.042 ns (run r012). Every other path keeps +0.49 ns or more.
The floorplan, the pins, the power grid, the macro placement and the
structure of the clock tree stay as they are. ``LANES`` stays at four, since
three lanes would give at most 480 coefficients a microsecond at 160 MHz,
below the grade's goal of 600. The grade changes the layout in four ways.

One layout serves both grades, and it is built against the 160 MHz
constraints, which synthesis reads too.

Every register whose data input an SRAM's read data pin drives alone,
straight or through buffers or inverters that drive nothing else, is moved
after global placement to that pin, right outside the macro's halo in the
channel that the pins face, with those buffers. Legalization seats them, and
the scan chains are stitched by location after the move. These are the 256
capture registers of the rings and the 512 ``e1_data`` registers of the
banks. The ring capture registers had been pulled up to 370 um away towards
the FIFO that they feed. Regions that held them in their channels were tried
first and dropped, because the router's placer then kept the rest of the
assembler out of the channels and the east strip overflowed (3,457 tracks at
placement). The capture registers stay in the group of the assembler's
internal gate at the east tap, whose tree is built by location like every
other, so their latency is balanced with the rest of the group. The hold of
these paths is set by the SRAMs' clock to output at the fast corner, about
1.9 ns, and needs no buffer.

The ECO may not move or resize the stream's registers, their fan-out or
their clock, so the base is built for what the ECO needs of them. The
layout's own constraints hold the stream outputs to the ECO's 4.0 ns plus the
0.3 ns of its pin buffer, with the 0.1 pF of its wire to the north-east pins
as their load, and ask ``m_axis_tready`` for 3.2 ns, 0.3 ns more than its
budget, which the ECO's pin buffer and wire take. The sign-off modes keep the
specification's budgets.

A repair stage after detailed routing extracts the layout, reads the
extraction at each corner as sign-off does, repairs setup and hold on it and
routes the nets that changed. The clock tree's cells and nets are held from
the clock stage on, so this repair touches no clock sink or tree cell, and
only new and resized cells are placed. The own clock-tree check judges the
tree after it. The repairs on estimated wires then keep only the margins
that run r012 justifies: no setup margin on global routes, which already
read 0.18 ns or more worse than sign-off, and a hold margin of 0.1 ns, which
covers their hold optimism at the SRAM inputs.

The read path of the rings is then about 1.95 ns of SRAM clock, 5.57 ns of
clock to data with the 5% derate, a short wire and the register's setup of
about 0.35 ns, against 6.25 ns less 0.22 ns of uncertainty plus a capture
clock near 2.0 ns. The late derate on the capture register's clock path
beyond the common trunk is part of the slack that sign-off reports, and the
SRAM's lead of 0.2 ns is kept. It counts in the skew target, which release
1.1 met with 3 ps to spare, so a larger lead for the read paths is not open.

The routed base is to stay at or below release 1.1's 39,526 standard cells.
The repairs of release 1.1 added about 5,000 cells on top of synthesis, most
of them hold buffers from its 0.2 ns margin, so the lower margins leave room
for the grade's repairs.

The locked bench measures 4.0 coefficients a cycle with four lanes, 640 a
microsecond at 160 MHz, over the grade's goal of 600. The grade's power, IR
drop and idle share are judged on the workload run at 6.25 ns (G2 in the
design review). Release 1.1 drew 34.8 mW of standard-cell power at full load
at 137.5 MHz, so about 40.5 mW is expected at 160 MHz, 1.16 times as much,
and its IR drop of 0.10% of the supply would grow in about that ratio, far
inside the 3% limit. Idle power as a share of full load changes little with
the period, since both scale with the clock.

ECO
---

The ECO moves the output stream to the east half of the north edge with a
4.0 ns output delay and raises the coefficient input delay to 3.6 ns. It is a
script on the base's routed database with its own sign-off configuration. The
clock tree, its gates and the SRAM placement stay fixed, and at most 5% of
instances are added or moved. Each grade has its own ECO configuration, so
four configurations are signed off, two revisions at two grades, from one
layout per revision. The ECO's frozen table names the base that the same
build made, so it follows each rebuild of the base. The ECO adds one buffer
a moved pin, 91 cells, against about 1,900 that the 5% would allow.

Metal-only changes
------------------

The chip's base layers are frozen before its metal layers, so a change of
function found after that point has to be made in metal alone. From release
1.3 both revisions carry spare cells and a metal revision register, and one
trial metal-only revision of the base showed the procedure end to end.
Release 1.4 makes the first change of function in metal, metal revision 2,
on both revisions. The base layers are every layer below Metal1 in the kit's
layer map (wells, active, poly, implants and contacts). A metal-only
revision adds, removes, moves and resizes no instance: spare cells take
every new gate and flop, and tie cells take every new constant.

Spare cells
~~~~~~~~~~~

A spare group holds two flops of the kind the registers use
(``sg13g2_sdfrbpq_1``), two inverters, four NAND2, four NOR2, two MUX2, two
XOR2, two AOI21, two OAI21, one ``sg13g2_buf_4`` and two
``sg13g2_dlygate4sd3_1`` for hold, with tie cells of its own: 23 gates and
flops, 49 inputs tied low and 2 tied high. Liberty's fanout limit of 8,
which sign-off applies to every net, gives each group seven tie-low cells
and one tie-high, 31 cells and 403 um2 a group. Gate inputs are tied and
outputs left open, and the gates are under dont_touch, which keeps them out
of every repair and resizing.

A spare flop's clock pin is connected before the tree is built, to the
branch that its group serves: a lane's gated clock, the write path's, the
assembler's, the skid buffer's, ``pclk`` or the free ``clk``. Its data and
scan inputs are tied low and its reset high, and it stands in no scan chain.
The tree takes it as a sink like any register, so insertion, skew, hold and
idle power are measured with it, and a later fix that uses it touches no
clock net.

Groups are placed after global placement, when the registers stand where
they will stay, and are fixed after the first legalization. A register's
reach to a group is measured along the wire (Manhattan), from the register
to the group's site, and must be 200 um or less to a group with a flop of the
register's clock. The registers at the macro pins stand at the channels'
edges, about 85 um from the channels' middle, which leaves about 105 um along
a channel on each side of a group. The sites are

.. list-table::
   :header-rows: 1

   * - Area
     - Groups
     - Flops
   * - Each lane's bank channel
     - 4, evenly along it
     - the lane's clock, the lane's write path
   * - Each lane's ring channel
     - 3, evenly along it
     - the lane's clock, the assembler's
   * - Each lane's band of the center strip
     - 5, at the quarters and the middle
     - the lane's clock, the lane's or the free ``clk``
   * - Each lane's size pins on the west edge
     - 2, 30 um into the core
     - the lane's clock, the free ``clk``
   * - The coefficient pins on the west edge
     - 2, 30 um into the core
     - the free ``clk``, the skid buffer's
   * - East strip
     - 6, evenly from the south edge to 40 um below the north-east
       whitespace
     - the assembler's two
   * - APB slave
     - 1, at its registers' mean
     - ``pclk``

which is 65 groups. A register still beyond 190 um of a group of its clock
after these gets a group of its own at its place, with one flop on the
register's branch and one on the free clock; 10 um is kept in hand for
legalization. The placement log lists these. The whitespace along the north
edge that the ECO's buffers take holds no group.

Shared ties
~~~~~~~~~~~

Release 1.2 has one tie cell per tied SRAM pin (3,680 pins: the bit masks
tied high, the BIST and delay selects tied at their levels). The spares are
paid for by sharing them. The tied pins of one macro side, of one level, in
order along the edge, share a tie for up to 8 pins (the fanout limit) within
100 um. The tie stands right outside the macro's halo in front of the pins,
and its net is under dont_touch, so that no repair splits it. 100 um keeps
each net in the channel in front of its own macro, and with its drops to the
pins its wire comes to about 220 um, 0.04 pF at 0.17 fF/um, far inside the
tie's load limit of 0.3 pF. The BIST pins stand about 4 um apart and the
bit masks 11 um, so most ties take 8 pins. 3,680 pins then take 480 ties,
3,200 cells and 23,200 um2 fewer, which is more than the spares take.

Revision register
~~~~~~~~~~~~~~~~~

REVISION (0x1C) reads the metal revision in bits 3:0 (METAL), which is 0 in a
layout built from the RTL. Each bit comes from a tie cell behind a wrapper,
with a tie of the other level beside it. Synthesis keeps both cells and the
bit's net (dont_touch), and placement puts the pair at the read logic that
the bit enters and keeps them under dont_touch, so a metal-only change can
flip a bit by moving one short connection. The RTL takes the bits from the
top-level parameter ``METAL_REVISION``, whose default is the macro
``KVLC_METAL_REVISION``, or 0. The design files of a metal revision define
the macro, so the RTL, the bench and the equivalence checks all see that
revision's value.

Trial revision
~~~~~~~~~~~~~~

Release 1.3 tried the procedure on the base with a change of no function.
METAL went to 1, with bit 0 driven from a spare inverter of the APB group
whose input moved from its group's tie to the bit's own tie-low. The trial
declared Metal1 to Metal3 and Via1 and Via2, routed only the changed nets
with every other net held, and kept every cell, filler and base layer. It
was signed off at both grades with a frozen table that started from the
base's routed database and kept the base layers, placement, clock tree,
pins, pin order and outline, and listed every metal and via layer above
those declared. Metal revision 2 supersedes it, and it is built only from
release 1.3's commit.

A metal-only revision must fit the masks that were released, not a rebuild
of them. Release 1.3 recorded a digest of the base layers of each revision's
final GDS, every layer that is not a metal or a via, and the metal stage
stopped on a base whose digest differed. Metal revision 2 extends the record
to every layer.

Metal revision 2
~~~~~~~~~~~~~~~~

Low quantizer scales at 10 bits give runs of large levels, which the level
codebook codes with *k* = 4 after any magnitude of 16 or more. Metal revision
2 adds a sixth row. After a magnitude of 32 or more, *k* = 5 codes a level of
magnitude 33 and above one bit shorter than *k* = 4, 17 to 32 in as many
bits, and 16 and below one bit longer. The classes are taken from
``class_value``, the previous magnitude less one:

.. list-table::
   :header-rows: 1

   * - Previous magnitude
     - ``class_value``
     - Class
     - *k*
     - *L*
   * - 1
     - 0
     - 0
     - 0
     - 2
   * - 2 to 3
     - 1 to 2
     - 1
     - 1
     - 2
   * - 4 to 7
     - 3 to 6
     - 2
     - 2
     - 2
   * - 8 to 15
     - 7 to 14
     - 3
     - 3
     - 2
   * - 16 to 31 (16 and above at METAL 0 and 1)
     - 15 to 30
     - 4
     - 4
     - 2
   * - 32 and above, METAL 2
     - 31 and above
     - 5
     - 5
     - 2

The run and DC codebooks, the rest of the coded format, the longest code (49
bits, which comes from *k* = 0) and the largest slice (6,272 bytes) stay as
they are. A level code at *k* = 5 is at most 25 bits. A decoder chooses the
table by REVISION, which reads METAL = 2 in this revision.

The released RTL, model and bench stay as they are, so that make rebuilds the
released layouts from them. The row, the model's row and the bench's new
cases are a patch in ``eco/`` that make applies to a copy in the build
folder, and only the metal configurations read the copy, with
``KVLC_METAL_REVISION`` at 2. The new cases are coded by hand and cover
previous magnitudes of 31, 32 and 33 and 16 after 32, the class held
through zeros after levels of 20, 5 and 40, a component that starts after a
DC difference of 32 or more, and the exponential Golomb part of *k* = 5
(magnitudes 64, 65 and 32768 after 32 or more).

Netlist change
^^^^^^^^^^^^^^

The codebook register's next class is 4 (binary 100) for every
``class_value`` from 15 up, so class 5 (101) differs in ``level_k[0]``
alone. The new term is ``class_value >= 31``, which is the OR of bits 16 to
5 ORed with the AND of bits 4 to 0. It must join the next class only where a
pair loads it (``class_valid & !class_dc & class_pair``). In the cycles that
hold the class (a zero) or restart it (a DC), ``class_value`` carries the
zero's or the DC's value, so a term ORed at the D pin would change the class
there (V1 in the design review). Each lane therefore ANDs the term with the
netlist's load net, or brings it in ahead of the hold where the load net is
out of reach. It reuses the ORs of the high bits that the released
compares already hold, found by their function in the netlist of the layout
that is changed (``scripts/net_signatures.py``). The gates, 4 to 6 a lane,
come from the group nearest the lane's codebook registers. REVISION bit 1
moves from its tie-low to its tie-high. The integration notes give the change lane by
lane.

The released encoder shifts a level by any 3-bit ``level_k``, so the
netlist has a *k* = 5 path, but no level at METAL 0 reaches it. The proof of
each metal revision against the patched copy shows that the netlist codes
it as the copy's RTL does, and the copy's bench runs on each revision's
netlist.

Timing
^^^^^^

The changed path is one stage, from the classify registers to the codebook
register. Release 1.3 keeps at least 0.7 ns of setup slack there at 160 MHz.
The new gates and wires were budgeted at up to 0.5 ns at the slow corner,
which leaves about +0.18 ns with 5% OCV. The new nets run in the lane's band
of the center strip on Metal2 and Metal3. A new net over 200 um is to be
driven by the group's ``buf_4``, and a short new path takes the group's
delay cells where hold at the fast corner needs them.

``make metal-paths`` reports the worst setup path at the slow corner and
the worst hold path at the fast corner through each lane's new gates, on
the sign-off parasitics, and fails a setup slack below 0 or a hold slack
below +0.05 ns. In run r017 the released paths had +2.896 to +2.927 ns at
160 MHz, well above the 0.7 ns assumed, and the changed paths kept +2.023 to
+2.559 ns of setup at 160 MHz and +0.406 to +0.453 ns of hold in both
revisions, so no buffer or delay cell was needed.

Procedure
^^^^^^^^^

``make metal`` (base) and ``make eco-metal`` (ECO revision) read the change
file, ``flow/metal_revision2.tcl``, which declares its layers before the
run. Metal4 with Via3 is declared only where a net cannot be routed in three
layers, with the reason written, since it costs two more masks. On the
layouts of the mended RTL it declares Metal1 to Metal4 with Via1 to Via3:
a changed net is routed again whole, and every copy of three bits that the
change needs (lane 1's ``class_value[6]``, which only its OR of bits 16 to
6 carries, lane 2's ``class_value[3]`` and lane 3's ``class_value[4]``) runs
on Metal4 there. The frozen ``layers`` list of each metal configuration
follows from the declaration.

Every layer that the change does not declare reuses the released mask. Each
release therefore records a digest of every layer of each delivered
revision's final GDS, layer by layer, with the base and the ECO revision
apart. The metal stage stops unless its start matches its record on every
layer, and the revision's GDS is compared with the same record and may
differ only on the declared layers. Only the changed nets are routed, with
every other net held. The flow inserts no metal fill, so none is redone.
The ECO revision has the base's cells in the base's places (the ECO added 91
buffers and moved none), so the same change file applies to it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start of the frozen table
     - Limits
   * - ``kalymnos_vlc_metal``, ``kalymnos_vlc_metal_160``
     - the base's routed database
     - the specification's, the grade's
   * - ``kalymnos_vlc_eco_metal``, ``kalymnos_vlc_eco_metal_160``
     - the ECO revision's routed database
     - the specification's, the grade's, with the ECO's constraints

Each keeps the base layers, placement, clock tree, pins, pin order and
outline, and lists in ``layers`` every metal and via layer that the change
does not declare (Via4 to TopMetal2). Each reads a design file that takes
the patched copy with the macro at 2, and is proved equal to that copy. The
own checks run on both metal revisions at both grades, and the spare report
lists the used spares by lane. ``make signoff`` signs off the eight
configurations in two batches of four.

Revision B
----------

Revision B lays out the released netlist a second time, with the area and
power of the added cells recovered, beside the released layouts. Revision A
(release 1.3's base and ECO revision, and metal revision 2 of each) keeps
its stage scripts and settings, and make rebuilds it at head equal to its
per-layer records. Revision B is ``flow/revision_b.tcl``, read over
``flow/settings.tcl`` when make is given ``REV=b``. It builds in
``build/kalymnos_vlc_b`` from a netlist of its own since release 1.6 (from
revision A's before), and its
configurations are ``kalymnos_vlc_b``, ``kalymnos_vlc_b_160``,
``kalymnos_vlc_b_eco`` and ``kalymnos_vlc_b_eco_160``. Every step that only
revision B takes stands in a shared stage script behind a switch that
``flow/settings.tcl`` leaves off. The function, the RTL, the bench and
REVISION are those of revision A.

Floorplan
~~~~~~~~~

Revision B keeps revision A's outline, macro places, strips, channels and
pins. Utilization is counted as the floorplan check counts it, routed
standard cells and macros over the core. Revision B fills 53.0% (592,329 um2
of cells and 1.516 mm2 of macros over 3.980 mm2), inside 53% within one
point, so the outline is not derived again. A smaller outline would come
only below 52%, which is 553,854 um2 of cells.

Repair plan
~~~~~~~~~~~

The diagnosis of revision A (run r018) put 3,880 of its 9,679 added cells on
timed global placement's own repair, 1,369 on the repair on global routes and
2,564 on hold. Each change below answers one of its lines.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
     - Reason
   * - Timed global placement
     - buffers and sizes every net itself; ``scan_en`` timed while still
       unbuffered (tens of ns late)
     - leaves the netlist alone; ``scan_en`` untimed until its tree stands
     - r018: 3,880 cells still placed from this step, 37,747 um2 added
   * - Repair after placement
     - ``-buffer_gain 4``, which plans every net anew
     - Liberty's limits with 5% of slew and capacitance in hand, and wires
       of at most 1,100 um
     - r012: the flow's extraction reads capacitance 2.2% above sign-off's,
       3.6% on the median net; the wire length is derived below
   * - Setup repair after placement
     - to zero
     - stops at -0.3 ns and leaves out the last round for near misses
     - placement reads setup up to 0.6 ns worse than the tree
   * - Setup repair behind the clock tree
     - to zero
     - none
     - it rebuilt placement's buffers as 600 inverter pairs for 0.03 ns
   * - Slew repair on global routes
     - twice, the second with 20% in hand
     - none
     - it buffered 300 to 450 nets that broke no limit (review row R10)
   * - Setup repair on global routes
     - to zero
     - stops at -0.15 ns, without the last round
     - r012: every endpoint class reads 0.18 to 1.04 ns worse there than at
       sign-off
   * - Hold repair
     - any buffer or delay cell
     - ``sg13g2_dlygate4sd3_1`` and the larger buffers only
     - an SRAM input needs about 0.4 ns (fast) and 0.9 ns (slow), one or
       two such cells against three to five small ones
   * - Hold margin after routing
     - 0.06 ns
     - 0.03 ns
     - r012: the flow's extraction reads hold 0.03 to 0.05 ns worse than
       sign-off
   * - Clock-tree leaf buffers
     - ``buf_4`` to 0.03 pF, ``buf_8`` to 0.06 pF
     - ``buf_2`` to 0.03 pF, ``buf_4`` to 0.06 pF, ``buf_8`` to 0.12 pF
     - a leaf of eight registers is about 0.04 pF
   * - Balance of the clock tree's branches
     - sizes ``buf_4`` to ``buf_16``
     - sizes ``buf_2`` to ``buf_8``, then each leaf buffer over the slew
       limit one size up
     - the ``buf_16`` that sped slow branches up drew 2 mW at full load
       (run r019); skew stays under 0.5 ns and clock pins under 150 ps

The longest wire that needs no repeater follows from the delay of a
``buf_4`` stage at the slow corner, its intrinsic 0.19 ns and drive of 1.09
kOhm into 3.5 fF, and Metal3's 1.54 Ohm and 0.205 fF (with sign-off's factor
of 1.12) a um. The delay per um of a repeated wire is least at a spacing of
sqrt(2 (t + R C) / (r c)), about 1,100 um. The longest channel runs, the
bank channels at 805 um and the ring channels at 723 um, stay under it, so
only the nets that cross the die take a repeater for length alone.

Control trees
~~~~~~~~~~~~~

``scan_en``, ``test_mode`` and every net that drives more than 8 loads, nine
in ten of them reset pins, get a tree of their own right after the scan
chains are stitched, before any repair (``flow/control_trees.tcl``). The
register pins are split by position into groups of at most 8, halving across
the longer side, and each group gets a buffer at its middle, level by level,
up to one root buffer (``buf_16``) beside the net's source. Each buffer is
the smallest whose load, its pins and a star of wires from its middle, keeps
a slew near 0.4 ns at the slow corner: ``buf_1`` to 0.06 pF, ``buf_2`` to
0.12, ``buf_4`` to 0.25, ``buf_8`` to 0.5, ``buf_16`` above. Loads that are
no register pins, the lanes' and the write gates' enable logic and the
test-mode multiplexers, hang on the root buffer's net, each on a branch of
its own. Groups that hold a clock gate take the root buffer's size, because
the clock-tree stage moves the gates to their taps. The trees, and the nets
from the source to the root, are kept out of every repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
     - Buffers
     - Stages to the registers, from the source
   * - Core reset, after the test-mode multiplexer
     - 4,492
     - 642
     - 7 (two inverters of synthesis, the root and four levels)
   * - ``scan_en``
     - 4,734
     - 679
     - 5
   * - ``test_mode``
     - 19
     - 4
     - 2
   * - Three resets of the APB and crossing logic
     - 71 to 88
     - 12 to 14
     - 3

``m_axis_tready`` drives two gates and no tree. Its path to the output
buffer's load enable is the one synthesis made, behind the port buffer. The
setup repair on global routes is free to buffer it; at commit 528e6a2 it put
four buffers there, and at the run r019 commit none.

Scan order
~~~~~~~~~~

Placement stitches the eight chains in a serpentine as revision A does.
Once the clock tree stands, ``flow/scan_order.tcl`` stitches them again so
that a hop launches and captures on one leaf: the flops are grouped by the
net on their clock pin and walked down the tree a branch at a time, nearest
first, and the walk is cut into eight chains within 5% (592 and 591 flops).
The ``pclk`` flops stay at the head of chain 0, ahead of the lockup latch,
which keeps its place and its clock leaf; no chain or head part ends on a
synchronizer's first stage. ``scan_chains.txt`` is written again, and the
scan shift simulation runs through every chain of revision B.

Budgets
~~~~~~~

The cell budget is half of revision A's 9,679 added cells, split by class
from run r018. Row R2 keeps about one delay cell on each SRAM input that
logic drives, and a tree of 8 loads a buffer needs 644 buffers for the core
reset and 678 for the scan enables.

.. list-table::
   :header-rows: 1

   * - Class
     - Revision A (run r018)
     - Budget
     - Revision B (run r019)
   * - Hold, SRAM inputs
     - 1,940
     - 1,000
     - 1,147
   * - Hold, scan hops
     - 397
     - 100
     - 8
   * - Hold, ports and other
     - 227
     - 227
     - 135
   * - Core reset tree
     - 1,429
     - 650
     - 642
   * - ``scan_en`` tree
     - 1,291
     - 700
     - 679
   * - ``test_mode`` and the smaller reset trees
     - 13
     - 20
     - 44
   * - Port buffers
     - 307
     - 307
     - 304
   * - Other repair
     - 4,075
     - 1,835
     - 1,746
   * - Total
     - 9,679
     - 4,839
     - 4,705

The area goal is 583,205 um2, 5% below revision A's 613,900. Registers,
logic, spare groups and ties and the clock tree of revision B take 543,663
um2 of it, which leaves 39,542 um2 for the added cells. Those of revision B
take 48,666 um2, so the goal is missed by 9,124 um2 (review row R8). Its
logic is 14,174 um2 larger than revision A's, because revision A's timed
placement took the buffers of synthesis out and sized the logic down, and
revision B keeps them.

Power at full load comes 93% from the registers and the clock tree. The
added buffers and hold cells of revision A draw 0.847 mW of its 35.302 mW
(run r018), less than the 3% cut that the plan asked for (review row R7),
so the cut has to come from the clock tree. Revision B's, balanced without
``buf_16``, draws 11.704 mW against 12.786 mW, and revision B draws 34.191
mW in all, 3.1% under revision A. The idle ratio rises as full load falls,
from 10.5% to 10.7%, under the 12% target. The SRAMs lead their registers
by 0.15 ns in revision B (0.2 ns in revision A), so that the later branches
of the lighter balance keep the skew under 0.5 ns.

Revision B at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's revision B missed the area goal by 9,124 um2. The diagnosis
of run r022 put the whole of its logic gap against revision A in
synthesis's buffers and inverters, and found that no SRAM leads its
registers by more than 0.093 ns at the fast corner. Release 1.6 changes
four things (run r023).

- Netlist. Revision B synthesizes the released RTL itself, at the highest
  effort and with no fan-out tree built of buffers for placement to take
  out (``tools/synth.mk``). Fan-out trees that timing asks for are built of
  inverters. The netlist is proved equivalent to the RTL, and its logic
  lays out 8,012 um2 smaller than release 1.5's.
- Hold. Hold is repaired to zero with ``dlygate4sd3_1`` alone, and the rest
  of the margin with ``buf_1``, ``buf_2`` and ``dlygate4sd1_1``, which give
  0.06 to 0.12 ns for half its area. One large delay cell gives 0.24 ns at
  the fast corner, so a pin a few hundredths short of the margin took a
  second one before. The margin is 0.07 ns on estimated and global-route
  wires and 0.02 ns on the extraction, for the 0.05 ns target at sign-off.
- Hold cells after routing. One large delay cell was still the step past a
  small need at 764 of the 977 that routing kept, which read 0.2 to 0.3 ns
  of hold slack. The routed repair tries each with more than 0.1 ns to
  spare as ``buf_1`` and then ``dlygate4sd1_1``, and keeps the first that
  leaves its paths the margin and a guard of 0.05 ns at both corners and
  the design's worst hold where it stood (265 cells smaller).
- Clock pin slew. The routed repair sizes up a clock leaf whose farthest
  pin reads above 0.155 ns at the slow corner on the extraction (about
  141 ps at typical), or gives a leaf of the largest size a twin beside the
  far pins, hung on the nearest net above the leaf with room under the
  fan-out limit through one buffer a level climbed (review rows S9 and
  S10).

The SRAM clocking is that of release 1.5: one driver a band and macro
column in the channel, with the SRAMs leading their registers' mean by
0.15 ns at the slow corner (0.13 to 0.21 ns as built, 0.05 to 0.08 ns at
the fast corner). Drivers beside each macro and leads of up to 0.3 ns
within what the latest register leaves under the skew limit raised the
fast-corner lead to at most 0.105 ns, short of the 0.12 ns that one delay
cell a data pin needs, for 500 um2 more clock tree, so they were not
adopted. The floorplan is that of release 1.5: macro edges on the router's
gcell lines and the skid registers between the channel mouths each made
the overflow worse (review row S6). The output entries' load enable is
synthesis's inverter tree from ``m_axis_tready``'s two gates, 6 stages;
it is not kept out of repair (review row S3). The ties stay at most 8 inputs
each, the rule as built, and the plan's one tie pair a group is withdrawn.

.. list-table::
   :header-rows: 1

   * - Line of the budget (um2)
     - Credit planned
     - Reached
   * - Synthesis's buffers and inverters left to placement
     - about 2,500
     - 2,771 (first layout on the new netlist)
   * - Drive strength sized to placed timing
     - up to 1,900
     - none found (run r022); the highest effort gave 3,304
   * - SRAM inputs at one delay cell a pin
     - 3,800 to 7,800 by the lead reached
     - none from the lead; 3,337 from the hold repair by delay per area
       (17,362 against 20,699 um2 of hold cells)
   * - Revision B's base
     - about 582,400
     - 581,836 (goal 583,205)
   * - ECO revision
     - under the goal
     - 582,662, whose 91 pin buffers take 826

Both meet the goal, the ECO revision by 543 um2. Layouts of neighbouring
settings differ by up to 1,500 um2, mostly in hold cells, which is more
than that margin, so a change to revision B's flow must be judged on its
ECO revision's area too. The count by
cell function is 8,412 against 9,538 for release 1.5's revision B. Release
1.5's revision B was never signed off and is superseded; make rebuilds it
from release 1.5's commit.

Revision B on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB mends change a few dozen cells of the netlist, whose area stays
release 1.6's. With release 1.6's flow the mended netlist lays out at
584,654 um2 in the base and 585,480 um2 in the ECO revision, over the goal
(run r026): a move of the size that the paragraph above warns of, spread
over the repairs' buffers and hold cells in every unit, with one new long
path from the assembler's skid register to the status register through the
distributor's busy term.

Setup is repaired on estimates that read worse than the extraction, so
revision B now recovers area where the extraction shows slack to spare.
On global routes, after the setup and hold repairs, cells are sized down to
that stage's setup margin (-0.15 ns) and hold is repaired again. After
routing, the same is done on the extraction down to the setup margin and
the hold cells' guard (0.05 + 0.05 ns). A resized cell's net is then
estimated from its global route until the stage routes it again, and a NAND2
sized down on a 0.149 pF wire missed setup by 0.125 ns after routing, so a
driver of more than 0.1 pF keeps its size there. The base comes to 582,375
um2 and the ECO revision to 583,201 um2, 4 um2 under the goal (run r027).
That margin is far below the 1,500 um2 by which neighbouring settings move
the area, so any change to revision B's flow or to the RTL must be judged on
its ECO revision's area again.
