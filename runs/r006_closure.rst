r006: closure of the base revision
==================================

This run closes what run r005 left open on the base: the outline becomes a
fixed input, shift mode times the scan hop between the clocks, the IR drop
is fed as the chip will feed it, and the pending list is worked down. The
RTL is unchanged (commit caef2cb). The figures come from one clean ``make signoff`` of
commit 8510ea8, in a fresh checkout with an empty build folder, which built
and signed off both revisions (this record for the base, run r007 for the
ECO). Its sign-off configuration recorded the figures in
``runs/signoff.csv`` with ``--record``.

.. image:: pictures/r006_final.png
   :width: 480

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r005
     - Run r006
   * - Outline
     - derived from the netlist's areas at each run
     - fixed input, core 2230.56 x 1784.16 um, die 2250.72 x 1806.84 um;
       goal ``die_area_um2`` 4,066,650 (at most 4,070,000) passes
   * - Utilization at routed area
     - 53.05%
     - 53.31% (outline check), 53.01% at the floorplan
   * - Clock crossings in shift mode
     - ``set_max_delay`` and hold false paths between ``clk`` and
       ``pclk``, the scan hop untimed for hold
     - clocks synchronous; hop timed for setup and hold at both corners
       (table below)
   * - IR drop, fed at
     - every point of the TopMetal1 straps
     - 198 crossings a net with TopMetal2 straps at a 200 um pitch
   * - IR drop, VDD and VSS
     - 0.08% each
     - 0.104% and 0.077% (limit 3%)
   * - ``planned_cells`` row
     - pending
     - removed; the design plan states the counts
   * - Global-route overflow (before detailed routing)
     - 6 tracks on 5 edges
     - 3 tracks on 3 edges, still pending
   * - Clock tree at slow, as the corrected own check reads it
     - not measured with parasitics
     - insertion 2.899 ns, skew 0.567 ns (limits 3.0 and 0.6)
   * - Setup, func, slow
     - +0.975 ns
     - +0.661 ns
   * - Hold, fast
     - +0.053 ns
     - +0.078 ns
   * - Routed standard cells
     - 36,642
     - 37,538

Outline
-------

The locked limits now hold a goal on the die area. The floorplan script
takes the core size from the flow settings instead of deriving it from the
netlist's areas, and prints the utilization that results
(``layout/logs/1_floorplan.log``)::

  standard cells                426179 um2 (4734 flops)
  scan flops and lockup          68744 um2
  macros                       1515577 um2
  routed area at 1.20 growth    2109485 um2
  fixed core 2230.56 x 1784.16 um (472 rows), aspect 1.2502
  die 2250.72 x 1806.84 um, 4066691 um2
  core utilization at routed area 0.5301 (target 0.53)

The floorplan check holds that figure within one point of 53% and the
outline check does the same on the routed layout.

Scan hop in shift mode
----------------------

The crossing exceptions now stand in the functional constraints alone. In
shift mode both clocks run at 40 ns from one source, with their propagated
latency, so every path between them is timed. A first timing run of the
shift mode on run r005's layout found 19 hold misses at all three corners
(worst -0.510 ns at fast, -1.158 ns at slow) on the functional inputs of the
``clk`` flops that take a crossing from ``pclk``: the three synchronizers'
first stages and the configuration word ``core_slices_per_picture``. The
``pclk`` tree is about 0.7 ns shorter than the ``clk`` tree, and in shift
every flop loads its scan input, so those inputs carry nothing that is
captured. Only their hold checks against ``pclk`` are dropped, in the shift
constraints alone, with that reason; their setup stays checked.

The hop itself is read by ``make check-scan-hop`` on sign-off's parasitics
(``build/checks/scan_hop_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Last ``pclk`` flop of chain 0 into the lockup latch
     - +19.198 ns
     - +0.509 ns
     - +19.540 ns
     - +0.175 ns
   * - Lockup latch to the first ``clk`` flop
     - +19.402 ns
     - +19.464 ns
     - +19.737 ns
     - +19.634 ns

::

  PASS scan hop fast_1p32V_m40C hold into: +0.175 ns, u_cdc.picture_count_copy[4]$_DFFE_PP0P_/Q to scan_lockup/D
  PASS scan hop fast_1p32V_m40C hold out of: +19.634 ns, scan_lockup/Q to u_lane[3].u_lane.u_size_report.size_valid$_DFF_PP0_/SCD

The hold into the latch is an ordinary ``pclk`` path. Out of the latch,
the data moves when ``pclk`` falls and is held until it rises again, so the
``clk`` flop has half a shift period of hold margin, as the slack shows.
Sign-off's shift mode times the same paths, and its worst shift slacks are
elsewhere (below).

IR drop fed at the TopMetal2 crossings
--------------------------------------

We chose TopMetal2 straps 10 um wide, VDD and VSS each at a 200 um pitch and
100 um apart, for the top's grid over the block. ``scripts/power_sources.py``
lists their crossings with the block's TopMetal1 straps from the routed DEF
into ``signoff/kalymnos_vlc.power.toml`` (generated, ``make
power-sources``), which both sign-off configurations include, and ``make
check-power-sources`` fails when the list no longer matches the layout.
Sign-off's ir check::

  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 198 points of power.sources
  drop/VDD 0.10367 % (at most 3), 1.24 mV at clock_branch_east_1 (1401.36, 1308.39)
  drop/VSS 0.07675 % (at most 3), 0.921 mV at clkbuf_leaf_22_clock_east_registers_net (2121.08, 1614.36)

Fed along the whole length of the straps, the same grid read 0.08% in run
r005. The drop stays small because each TopMetal1 strap carries about 3 mA
and is fed every 200 um.

Pending list
------------

``planned_cells`` is gone. The locked cell count is a ceiling on the
synthesized count, and the design plan now states the estimate, the counts
at synthesis and after routing, and the planned size corrected to them.

The global-route overflow sat where the distributor's skid buffer, at the
west strip's east edge beside the coefficient pins, sends its wires into the
lane 2 bank channel. Each attempt was judged at global route (the last
global route before detailed routing, after repair):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow
     - Outcome
   * - Run r005
     - 6 tracks, 5 edges
     -
   * - Skid registers in a region facing the back-to-back banks between
       lanes 1 and 2
     - 751 tracks
     - every bus then turned at the corners of both channels; dropped
   * - Routability-driven global placement
     - 6 tracks, 5 edges
     - no change; dropped
   * - Partial blockage (20%) over the first 20 um of each bank channel
     - 5 tracks
     - dropped
   * - A buffer for each lane's share of the write bus at its channel's
       mouth
     - 44 tracks (10 with the sparse strip edge)
     - the buffers themselves crowded the mouths; dropped
   * - The last 30, 40 or 50 um of the west strip beside the coefficient
       pins held to 25%, 15% or 25% density
     - 2, 2 and 5 tracks
     - 40 um at 15% adopted
   * - TopMetal1 straps moved 15 um east, out of the channel mouths
     - 2 tracks with the old tree
     - adopted: the strap at x 135.9 um had dropped a via stack to every
       rail just inside the channel mouths

The clock-tree and repair changes below then moved the cells again, and the
last global route ends 3 tracks over on 3 edges, one track each, at the
west strip's edge and the halo corners of the back-to-back banks of lanes 1
and 2 (x 115 to 130 um, y 734 to 742 and 1015 to 1030 um, capacity 17 to 22
tracks there). No edge is short of real tracks
and detailed routing has no violation. The row stays in
``signoff/pending`` with that figure and cause.

Clock tree and margins
----------------------

The sparser strip moved the west tree, and the project's own clock-tree
check then read the port registers 0.166 ns from their mean at slow, over
the plan's 0.1 ns. That check, as found later in this run, timed the tree
without wire parasitics (verification notes). On its reading the tree stage
got a 0.1 ns offset for the west group and a choice of five buffer sizes
for the group heads. With the parasitics read into each corner, the same
check then found the skew over every sink at 0.648 ns at slow, over the
0.6 ns limit, with the banks' clock pins earliest, and the west group late
by the offset. So:

- the SRAMs' clock lead on their registers, which counts in that skew, was
  cut from 0.35 to 0.25 ns;
- the west group's offset was removed again;
- hold buffers that drive a long wire to an SRAM pin had left one data pin
  at 0.614 ns against its 0.595 ns slew limit at sign-off, so routing now
  repairs slew and capacitance once more after hold repair, with a 20%
  margin.

Hold into the SRAMs read 0.05 to 0.07 ns less after detailed routing than
on the global routes that the repair judges, so the repair now aims at
0.15 ns, and the flow constraints time ``scan_in[0]`` against ``pclk``, as
shift mode does, so its hold is repaired too. The functional constraints do
the same for ``scan_in[0]``, whose hold buffers had read as a 0.84 ns clk
crossing there.

Worst paths by mode (sign-off ``timing/MODE/CORNER/``)::

  setup/func/slow_1p08V_125C 0.66052 ns, u_lane[0].u_lane.u_ring_ctrl.g_half[1].u_ring.u_macro/B_DOUT[20] to u_asm.capture_data[52]$_DFF_PP0_/D
  hold/func/fast_1p32V_m40C 0.078341 ns, u_dist.g_lane_write[0].data_register[3]$_DFF_PP0_/Q to u_lane[0].u_lane.u_bank_ctrl.g_bank[1].u_bank.u_macro/A_DIN[3]
  setup/shift/slow_1p08V_125C 2.6169 ns, rst_n to u_lane[1].u_lane.u_clock_gate.u_cell/GATE
  hold/shift/fast_1p32V_m40C 0.078308 ns, u_dist.g_lane_write[0].data_register[3]$_DFF_PP0_/Q to u_lane[0].u_lane.u_bank_ctrl.g_bank[1].u_bank.u_macro/A_DIN[3]

  Startpoint: u_lane[0].u_lane.u_ring_ctrl.g_half[1].u_ring.u_macro
  Endpoint: u_asm.capture_data[52]$_DFF_PP0_
     2.4335 ^ u_lane[0].u_lane.u_ring_ctrl.g_half[1].u_ring.u_macro/B_CLK
     9.6699 ^ u_asm.capture_data[52]$_DFF_PP0_/CLK
                                          8.3955   data arrival time
                                          9.0560   data required time
                                          0.6605   slack (MET)

Setup at slow is 0.314 ns below run r005's +0.975 ns. The worst path is a
ring's read into the assembler's capture registers, as in run r005, and the
ring's clock now leads the tree by less: the SRAM lead was cut to keep the
skew over every sink within 0.6 ns once the check read the parasitics. We
gave that setup margin up to meet the skew target. Hold at fast rose from
+0.053 ns to +0.078 ns. The sign-off verdict::

  SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

Every own check passed in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow
     - insertion 2.899 ns, skew 0.567 ns over 4,596 sinks
   * - Port registers
     - within 0.083 ns of their mean (slow), 0.033 ns (fast)
   * - Outline
     - rectangle, 53.31%, core 1.2502:1, die 1.2457:1
   * - TM2.bR, clock slew
     - nothing on TopMetal2; no clock-path slew limit is set
   * - Feed points
     - the committed list matches the layout's crossings
   * - Scan hop
     - the table above
   * - Scan shift, four-state
     - all eight chains (591 or 592 flops); no control output unknown
   * - Idle power
     - 5.113 of 36.430 mW, 14.0% (limit 15%)

Not run in this record: the self-tests of the checks, which ran separately
(verification notes).

Release run
-----------

From the same build, ``signoff run signoff/kalymnos_vlc.toml --release`` passed::

  SIGNOFF PASS kalymnos_vlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the note that the kit's extra DRC rules were not run for a release of
over 10,000 cells.
