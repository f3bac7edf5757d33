Design review
=============

The plan was reviewed before any design work by reviews independent of its
writing, working concrete cases through it. A second review of the plan
added two cases (C1 and C2). The clock plan of release 1.1 had a review of
its own, given only the requirements and the changed plan (K1 to K8). The
160 MHz grade of release 1.2 had two: one of the job's plan before any work
(G1 and G2), and one of the changed plan, independent of it (V1 to V12). The
faults that the grade's diagnosis showed on release 1.1's layout are D1 to
D5. The spare cells, revision register and trial metal revision of release
1.3 had a review given the requirements and the whole plan (M1 to M8); the
faults that their implementation showed in the plan are M9 to M12. Each row
gives the failing case as found, its severity, what the design does about
it, and the test or run that shows it. Test names are the testbench runs
(``+test=NAME``). Metal revision 2 of release 1.4, the first change of
function made in metal, had a review of its plan given the requirements and
the whole plan, and its rows stand in a section of their own below, as do
those of revision B of release 1.5 and of the APB counter pairs and BUSY.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - ``m_axis_tready`` taken only into a register: when the sink drops
       ready for one cycle, the output stage drops a beat or sends it twice
     - high
     - ``m_axis_tready`` drives the load enable of the two-entry output
       buffer directly; outputs stay registered, with no input-to-output
       path
     - ``random`` with four seeds (single-cycle and long ready drops,
       payload stable while stalled, every beat against the model): pass
   * - R2
     - Flat slices code to one or two ring words, so the ring never fills
       while the stream is held, but slice ends keep arriving and overflow
       the table of slice ends
     - high
     - The read stage also holds when the table of slice ends has no free
       entry (see C1 for how entries are counted)
     - ``hold`` (all-zero slices, stream held 20,000 cycles, then released;
       ``coef_ready`` refused 13,347 beats and every slice came out): pass
   * - R3
     - A 64-bit code at bit position 10 with a 6-bit position adder loses
       bit 6 of the length and no full word is flagged
     - low
     - Code length is 7 bits, 0 to 64, and bit 6 of position plus length
       marks a full word. The coded format never produces more than 49 bits
       for a coefficient, so 64-bit codes are reached only by the packer's
       own test
     - packer unit test (64-bit codes at positions 0, 10, 37 and 63, fails
       on a 6-bit position adder); ``extremes`` (49-bit codes at the top
       level): pass
   * - R4
     - A slice's last code ends at bit 60 plus 9 bits, and the next slice
       must start at bit 0 in the next cycle, so two words seem due in one
       cycle
     - medium
     - The partial last word is written in the cycle after the slice's last
       code while the next slice's first code, a DC code of at most 35 bits,
       starts at bit 0, so it cannot fill a word in that cycle
     - packer unit test and ``extremes`` (slice end at position 60 followed
       by the longest first DC code); ``workload`` (size reports of a lane
       exactly 1,024 cycles apart in steady traffic): pass
   * - R5
     - At full rate a slice's size reaches rate control about 1,290 cycles
       after its first beat, after slice *n+2* has started, so the loop to
       the slice after next cannot close in stream order
     - high
     - The 10-cycle limit stands and is met at E8. The interface
       specification states the latency and that the loop closes in each
       lane's own order
     - ``workload`` (each size strobe logged against the slice starts, 1,291
       cycles after the first beat); lane assertion of at most 10 cycles from
       the last read (8 measured): pass
   * - R6
     - A geometry write made while ``rst_n`` is low, or a core reset one
       cycle after a geometry request, is dropped by the cleared handshake
     - medium
     - A pending flag on the ``pclk`` side is set by every configuration
       write and by the end of every core reset and cleared only by an
       acknowledge; the core stays disabled until its first transfer after
       reset is acknowledged
     - ``resets`` with two seeds (geometry write in each ``pclk`` cycle
       around ``rst_n`` release, both orders, ``rst_n`` in each cycle of a
       transfer, counters against the model): pass
   * - R7
     - Enable falls at beat 99 of a slice; a restart with ``coef_first``
       counts as early, so the partial slice is zero-filled and sent as an
       extra slice
     - medium
     - A partly received slice is discarded when the enable falls, and after
       a reset or an enable rise beats are dropped until ``coef_first``
     - ``restart`` (enable and, separately, ``presetn`` dropped at beat
       100, restart at a picture start, no extra slice or size report): pass
   * - R8
     - A clock trunk from the south with taps at four heights spreads the
       port registers beyond the sign-off window, and the ECO cannot touch
       the tree
     - medium
     - ``clk`` is carried to the die's middle and fans out to equal-latency
       taps; port registers are on ungated branches, within 0.1 ns of their
       mean
     - Run r004: 231 port registers within 0.028 ns of their mean at the
       slow corner (own clock-tree check on sign-off's parasitics); sign-off
       clocks check: pass
   * - R9
     - SRAM input hold is about 1.05 ns at the slow corner, so about 1,000
       pins fail hold by up to 0.7 ns
     - low
     - SRAM clock pins arrive 0.3 to 0.4 ns early; about one delay cell an
       SRAM input is budgeted; bit masks are tied
     - Run r003: 947 hold cells after the tree; hold on the SRAM inputs
       +0.134 ns slow and +0.100 ns fast; sign-off hold at every corner:
       pass
   * - R10
     - The first strip widths leave no room for halos, and the center strip
       reaches 68 to 78% while the edge strips sit near 10%
     - low
     - Edge strips of about 110 um, 10 um halos, a center strip of about
       480 um, each sized from its contents
     - Run r002: strip densities 10, 22, 39, 26 and 13% west to east, no
       global-route overflow
   * - R11
     - With three lanes a 191 um center strip must hold 144% of its area
     - medium
     - A three-lane floorplan is given and is checked by a trial placement
       before three lanes are chosen
     - Run r001: 25,884 cells at four lanes and 20,394 at three, so four
       lanes were kept and the three-lane floorplan was not needed
   * - C1
     - The slice-end table is tested only at a slice's first read, so the
       previous slice's end, still in the pipeline, is not counted; with the
       stream held and near-black slices back to back, the fifth end is lost
     - high
     - An entry is reserved at each slice's first read; the lane counts
       slices started whose ends are not yet sent and holds the first read
       while that count equals the table's depth
     - ``hold`` (stream held 5,400 and 5,900 cycles, near-black slices back
       to back, every slice whole and in order): pass
   * - C2
     - A geometry write made while a transfer is open is lost, because the
       acknowledge of the older copy clears the pending flag
     - medium
     - A write after the copy was taken, including one in the acknowledge's
       cycle, keeps the flag set, and a new copy is sent
     - ``config`` and ``resets`` (two writes 40 ns apart, and a write two
       ``pclk`` cycles after a core reset ends): pass
   * - K1
     - The output gate opens while the FIFO holds a word or the second entry
       is full. If the valid flag of the entry on the pins were behind it,
       the last beat before the FIFO runs dry would stay valid after its
       handshake and be taken again
     - high if the flags were gated
     - Only the data, keep and tag bits are gated; both valid flags stay on
       the free clock, which the plan now states
     - The bench unchanged on the new RTL, every run checks each beat
       against the model (``random`` with four seeds, ``hold``): pass
   * - K2
     - With the output group held 0.07 ns early, the second entries would
       sit below the port window, and the entries on the pins had been late
       by 0.118 ns at slow on sign-off's parasitics
     - high
     - The offset was dropped. A gate with port and other registers drives
       one head buffer for each, so the port registers are balanced as a
       group of their own, at sign-off's corner capacitance
     - Own clock-tree check on run r010: within 0.054, 0.042 and 0.039 ns
       at slow, typical and fast
   * - K3
     - The balance is done at the slow corner only, so the port window at
       typical and fast is not held by construction
     - medium
     - Both port groups have the same structure below a head buffer; the
       own check measures the window at all three corners and fails the
       sign-off target above 0.1 ns
     - Own clock-tree check at three corners (run r010)
   * - K4
     - The skew budget rests on a register spread that no run had measured;
       release 1.0's figures predict 0.515 to 0.527 ns at a 0.2 ns lead
     - medium
     - Measured: run r010 reads 0.497 ns at slow with the 0.2 ns lead, and
       the check now fails above 0.5 ns. The margin is 3 ps, which the README
       lists as open
     - Own clock-tree check (run r010)
   * - K5
     - Cutting the SRAM lead to 0.2 ns takes hold margin from the SRAM
       inputs at fast, and nothing in the plan protects it
     - medium
     - The hold repair aims at 0.2 ns on global routes, at the fast
       corner's 0.88 capacitance as sign-off times it, and runs again after
       the slew repair
     - Sign-off hold at fast, run r010: +0.068 ns (target at least 0.05)
   * - K6
     - "The branches and groups are balanced again after the repairs" would
       touch the frozen tree in the ECO
     - low
     - The plan now says that this is the base flow; the ECO's repairs move
       no clock sink
     - ECO sign-off's ``frozen`` check (clock_tree, placement)
   * - K7
     - The 2.5 ns insertion target has no stage budget
     - low
     - The latest path is given stage by stage in run r008 and the new one
       in run r009
     - Run records r008 and r009
   * - K8
     - 238 registers stay ungated but the plan named about 70, and the SRAM
       drivers were not in the idle breakdown
     - low
     - The plan lists the ungated groups; the power report has a row for
       the SRAM drivers
     - ``make clock-power`` (run r008)
   * - G1
     - ``m_axis_tready`` at the ECO's north-east pins: the ECO adds its pin
       buffer and wire to a path that keeps +0.128 ns in the base at 160 MHz,
       and it may not change the cells behind the port buffer
     - high
     - The base's layout constraints ask ``m_axis_tready`` for 3.2 ns, 0.3 ns
       over its budget, so the base builds the fan-out for the ECO
     - Sign-off at 160 MHz, ECO: ``out_entry`` from ``m_axis_tready``
       +0.210 ns (run r014); r012 read -0.088 ns on release 1.1
   * - G2
     - The grade's power workload: power, IR drop and the idle share would
       be judged at 137.5 MHz if the grade's configurations read the
       specification's design file
     - medium
     - The grade's configurations read ``design_160.json``, whose ``clk`` is
       6.25 ns, so the bench, the power workload and IR drop run at the
       grade's clock; the own idle and clock power reports run the workload
       with ``+period_ns=6.25`` and the grade's SDC
     - Sign-off ``power`` and ``ir`` of the 160 MHz configurations, own idle
       power at 160 MHz (runs r013, r014)
   * - D1
     - Ring read data into ``u_asm.capture_data`` misses by 0.113 ns at
       160 MHz: the register stood 370 um from its SRAM's pins behind a
       buffer
     - high
     - Registers that an SRAM read pin drives alone are moved to the pin
       after global placement
     - Sign-off at 160 MHz: +0.122 ns (run r013)
   * - D2
     - Bank read data into ``e1_data`` keeps only +0.095 ns at 160 MHz, for
       the same reason
     - medium
     - The same move
     - Sign-off at 160 MHz: +0.334 ns (run r013)
   * - D3
     - The ECO's stream outputs keep +0.042 ns: the output entries and port
       buffers were sized for the base's short wires, and the ECO cannot
       resize them
     - high
     - The base's layout constraints hold the stream outputs to 4.3 ns with
       the ECO wire's 0.1 pF as their load
     - Sign-off at 160 MHz, ECO: +0.468 ns on ``m_axis_tuser`` (run r014)
   * - D4
     - The repairs on global routes read setup 0.18 to 1.04 ns worse than
       sign-off, so the 0.3 ns setup margin bought cells; hold margin 0.2 ns
       added most of release 1.1's 1,988 extra cells
     - medium
     - Repair after routing on the extraction; global-route margins cut to
       0 (setup) and 0.1 ns (hold)
     - Run r012 (correlation), r013 (cells by kind: hold cells 4,164 to
       2,522, base 37,688 cells)
   * - D5
     - The flow's final report read the tree 0.35 ns earlier than the own
       check on sign-off's parasitics
     - low
     - Found: the router's timer reads clock arrivals 8% early, its
       extraction gives the tree 0.12 ns less, and the final report left out
       the 1.12 factor. The factor is now applied; the release's clock
       figures stay those of the own check in OpenROAD
     - Run r012
   * - V1
     - Moving the capture registers into the ring channels spreads the
       assembler gate's group over all bands, which could raise insertion
       delay and skew and add delay buffers
     - high
     - The group's tree is built by location like the others; the own check
       judges the result
     - Own clock-tree check: insertion 2.396 ns, skew 0.460 ns at slow
       (run r013; release 1.1 2.432 and 0.497 ns)
   * - V2
     - The SRAM read budget left out the late derate on the capture clock
     - medium
     - The plan now counts it in the slack that sign-off reports
     - Sign-off at 160 MHz (run r013)
   * - V3
     - Hold at the read pins after the move, and what happens to the
       bypassed buffers and to the scan chains, were not stated
     - medium
     - Hold is set by the SRAM's clock to output of about 1.9 ns at fast;
       the buffers move with their register; chains are stitched after the
       move
     - Sign-off hold at fast, every class +0.113 ns or more (run r013)
   * - V4
     - The clock section aimed the hold repair at 0.2 ns and the grade's
       section at 0.1 ns
     - low
     - The clock section now gives 0.1 ns on estimated wires and 0.06 ns on
       the extraction, with run r012's reasons
     - Plan, clock tree
   * - V5
     - The stream outputs had no reserve for the ECO's pin buffer
     - high
     - As D3
     - Run r014
   * - V6
     - The repair after routing had no stated limits on the clock tree
     - medium
     - The tree's cells and nets are held from the clock stage on, only new
       and resized cells are placed, and the own check runs after it
     - Own clock-tree check (run r013); ECO sign-off's ``frozen`` check
   * - V7
     - Three lanes cannot meet the grade's 600 coefficients a microsecond
     - low
     - ``LANES`` stays four; the plan says so
     - Sign-off ``goals`` at 160 MHz: 640 (run r013)
   * - V8
     - No estimate of the routed area at 160 MHz
     - low
     - The plan gives the limit (release 1.1's 39,526 cells) and why the
       lower margins leave room
     - Run r013: 37,688 cells, utilization 53.28%
   * - V9
     - No power or IR estimate at 6.25 ns
     - low
     - The plan gives 34.8 mW at 137.5 MHz, about 40.5 mW expected, and IR
       drop scaled from 0.10%
     - Sign-off ``power`` and ``ir`` at 160 MHz (run r013)
   * - V10
     - The ECO section did not cover the grade
     - low
     - It now gives four configurations, the frozen base of the same build
       and the instance budget
     - Run r014
   * - V11
     - The throughput was assumed, not measured
     - low
     - The plan cites the locked bench's 4.0 coefficients a cycle
     - Sign-off ``bench`` at 160 MHz
   * - V12
     - Material of both grades stood inside the grade's section
     - low
     - Moved back to the timing budget section
     - Plan
   * - M1
     - A spare flop with its clock pin tied low has a clock-to-output arc and
       no clock, so the timer reports an unclocked register pin in every
       configuration
     - high
     - Each spare flop's clock pin is connected to the branch its group
       serves before the tree is built; data and scan inputs tied low,
       reset tied high
     - Sign-off ``clocks`` and ``constrained`` of all six configurations;
       the own clock-tree and idle-power checks with the 142 spare flops
       (runs r015, r016)
   * - M2
     - The first real fix that uses a flop would connect its clock in metal,
       adding a sink to the frozen tree
     - high
     - As M1, so no fix touches a clock net; the trial drives METAL bit 0
       from a spare inverter of the APB group
     - The trial's ``frozen`` check (clock tree and placement) and its
       sign-off at both grades (run r016)
   * - M3
     - The design file offers no parameter override, so the metal
       revision's RTL check would compare METAL 1 with RTL at 0
     - medium
     - ``METAL_REVISION`` defaults from the macro ``KVLC_METAL_REVISION``;
       the metal configurations read design files that define it, and the
       bench takes its expected value from the same macro
     - The metal configurations' ``rtl``, ``equiv`` and ``gatesim``
       (run r016); the bench built at METAL 1 expecting 0 fails in the
       ``config`` and ``resets`` runs
   * - M4
     - Groups only in the strips leave much of each channel beyond 200 um
       of a group
     - medium
     - Groups along each bank and ring channel, in the center bands and at
       the west edge's pins, and a group of its own for any register still
       out of reach
     - The spare report: every register within 200 um along the wire of a
       group of its clock (runs r015, r016; CI on the placed layout)
   * - M5
     - The keep list is met however many wires an incremental route moves on
       layers that the change does not list
     - medium
     - The trial declares Metal1 to Metal3 and Via1, Via2, routes the changed
       nets with every other net held, and its frozen table lists every
       other metal and via layer
     - The trial's ``frozen`` layers check; the metal stage's net-by-net
       comparison with the base (run r016)
   * - M6
     - A metal stage run on a rebuilt base can pass sign-off while its masks
       do not fit the released base layers
     - medium
     - Each release records the base-layer digest of each revision's GDS,
       and the metal stage stops on a base whose digest differs
     - ``make base-digest-selftest`` (a base with one cell moved by one site
       fails); ``make signoff`` compares all three layouts with the records
   * - M7
     - A group without a delay cell leaves a new flop path open to a hold
       miss at the fast corner
     - low
     - Two ``sg13g2_dlygate4sd3_1`` per group
     - Group contents in the spare report
   * - M8
     - Groups in the whitespace kept for the ECO's buffers would take the
       room that the ECO's ``m_axis_tready`` needs at 160 MHz
     - low
     - No group stands in the north-east whitespace of the ECO strip
     - The ECO's port slack at both grades on the base with spares
       (run r016)
   * - M9
     - One tie-low and one tie-high a group give 49 and 2 loads, against
       Liberty's fanout limit of 8, which sign-off applies to every net
     - medium
     - Each group has as many ties of each level as the limit needs: seven
       tie-low cells and one tie-high (31 cells, 403 um2 a group)
     - Sign-off ``electrical``; tie loads in the spare report
   * - M10
     - Measured along the wire, three groups a bank channel and two a ring
       channel leave the registers at the macro pins, at the channels'
       edges, up to about 230 um from a group
     - medium
     - Four groups a bank channel, three a ring channel, five a center band;
       groups added by query where a register is still out of reach
     - The spare report (run r015)
   * - M11
     - The west edge's port registers stand in register regions, which
       keep other cells out, so groups placed beside them were pushed 100 um
       east and left the pins 250 um from a group
     - medium
     - Groups whose site lies in a register region join that region; two
       groups at each lane's size pins and two at the coefficient pins
     - The spare report (run r015)
   * - M12
     - East groups only south of the output entries leave the northern
       output entries about 490 um from a group
     - medium
     - The east strip's groups run up to 10 um below the ECO's north-east
       whitespace, and one more group stands near the north-east pins,
       outside that whitespace
     - The spare report; the ECO's port slack at both grades (run r016)

Metal revision 2
----------------

Metal revision 2 adds a sixth row to the level codebook in metal alone, on
both revisions. V1 to V6 are the ids of its review and are numbered apart
from the 160 MHz grade's V rows above. V7 to V9 are faults in the released
layouts that came to light while the change was made. The revision-2 cases
are the known-answer cases of the patched copy's bench, and run r017 is the
clean build and sign-off of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - V1
     - A level of magnitude 20 (class 4), then zeros, then a level of 3.
       With the term ``class_value >= 31`` ORed at the D pin of
       ``level_k[0]``, behind the hold and start multiplexers, every zero
       and every DC would OR in a term computed from its own value, since
       ``class_value`` then carries it. The class turns to 5 and the 3 is
       coded one bit longer, and a component that starts after a DC
       difference of 32 or more starts at class 1. Nearly every slice
       differs and equivalence fails
     - high
     - The term joins the next class only where a pair loads it
       (``class_valid & !class_dc & class_pair``). Lanes 0, 2 and 3 AND it
       with the netlist's load net before it reaches D, and lane 1 takes it
       into the hold input of the gate that drives D
     - ``rev2_hold`` (levels of 20, 5 and 40, each followed by zeros and a
       small level) and ``rev2_component_start`` in the metal
       configurations' ``cases`` run; sign-off ``rtl`` and ``equiv`` of
       every metal configuration against the patched copy (run r017)
   * - V2
     - The layers that the change does not declare (Via3 and above) reuse
       release 1.3's masks, but the frozen table compares them with a
       rebuild at the head, and the base-layer digest covers only the layers
       below Metal1. A rebuild whose router moves a few Via3 cuts or Metal4
       wires passes sign-off, and on silicon the new Metal3 mask meets the
       released Via3 mask with opens or shorts
     - high
     - Every layer of each delivered revision's final GDS is recorded layer
       by layer from release 1.3's build, 34 layers for the base and 34 for
       the ECO revision. ``make metal`` and ``make eco-metal`` stop unless
       the start equals its record on every layer, and the revision's GDS
       may differ from that record only on the declared layers
     - ``make layer-digest-selftest`` (a Metal4 wire moved by one track
       fails where Metal4 is undeclared, a moved Metal2 wire passes only
       where Metal2 is declared); the layer comparison of both metal
       revisions and the per-layer check of the base and ECO revision in
       ``make signoff`` (run r017)
   * - V3
     - Editing the released RTL, model and bench under
       ``METAL_REVISION >= 2`` breaks the rule that the frozen design's
       sources stay as they are, and at METAL 0 the row is dead code. A
       mutant of ``>= 31`` to ``>= 32`` can never be caught in the base's
       configurations, and the row is never covered
     - high
     - ``rtl/`` and ``tb/`` stay as released. The row, the model's row and
       the new cases in the bench's list are a patch in ``eco/`` that make
       applies to a copy, and a hunk that does not apply exactly stops it.
       Only the four metal configurations read the copy, with
       ``KVLC_METAL_REVISION`` at 2, so their coverage and mutants include
       the row
     - ``make revision2-mutant`` (the threshold at 32 fails
       ``rev2_boundary`` at byte 4) and ``make revision2-sources-selftest``,
       both in CI; sign-off ``bench``, ``coverage`` and ``mutants`` of the
       metal configurations (run r017); the per-layer records of the base
       and ECO revision
   * - V4
     - At up to 18 gates a lane the change might not fit one group, and the
       spare report bounds only the distance from a register to a group,
       not the nets between groups. A long new net driven by a small spare
       gate risks antenna and slew faults
     - low
     - Each lane's term fits the group nearest its codebook registers (4 to
       6 gates), because it reuses nets of the released compare. The metal
       stage reports every changed net's length, layers and worst antenna
       ratio, and stops on a new net over 200 um that the group's ``buf_4``
       does not drive. The longest new net, lane 0's D net, is 182.5 um on
       the base and 199.7 um on the ECO revision, so none needs it; the
       worst antenna ratio of a changed net is 40.9 of 200
     - The metal stage's net and antenna ratio reports on both revisions
       (router and antenna violations 0); ``make metal-long-net-selftest``;
       sign-off ``antenna`` and ``electrical`` of the metal configurations
       (run r017)
   * - V5
     - A fallback to Metal4 needs Via3 as well, and a ``layers`` list fixed
       before the run would then fail sign-off
     - low
     - The change file declares its layers before the run (Metal1 to Metal3
       with Via1 and Via2 here, Metal4 and Via3 only with a written reason),
       and each metal configuration's frozen ``layers`` must be exactly the
       metal and via layers that it does not declare
     - ``make metal-layers-list`` and its self-test (a list without Via3
       fails), in CI and ``make signoff``; sign-off ``frozen`` of the four
       metal configurations (run r017)
   * - V6
     - Class 5 never occurs at METAL 0, so the released encoder's *k* = 5
       path (five suffix bits, the exponential Golomb switch at 64, order 6,
       codes up to 25 bits) has never run, and the planned cases reach only
       the Rice part of *k* = 5
     - low
     - Levels of magnitude 64, 65 and 32768 after a magnitude of 32 or more
       (``rev2_escape``). The proof of each metal revision against the
       patched copy covers the encoder at *k* = 5, and the copy's bench
       runs on the revision's netlists
     - ``rev2_escape`` in the metal configurations' ``cases`` run and in
       their ``gatesim``; sign-off ``rtl`` (run r017)
   * - V7
     - The tie nets of some spare groups run on Metal4: the NOR2 and MUX2
       tie nets of ``lane0_band2`` and the tie-high of ``lane3_band4``. A
       gate on such a net cannot be freed without editing Metal4, which
       costs two more masks, and the spare report counts it as free
     - medium, because the nearest group's gates are fewer than the report
       shows
     - The change takes gates whose ties lie on Metal1 to Metal3: NAND2,
       OAI21 and an inverter in lane 0, and in lane 3 an AOI21 and an
       inverter in place of a MUX2 with the tie-high. The metal stage
       refuses a changed net with wire on an undeclared layer before it
       edits anything
     - The metal stage on both revisions; its net-by-net comparison with
       the start (only the 64 changed nets differ, on the declared layers)
   * - V8
     - A reused net routed on Metal4 cannot take a new load: lane 1's load
       and ``level_k[0]`` D nets and several ``class_value`` nets
     - medium, because lane 1 had no load net on Metal1 to Metal3 to AND
       the term with
     - The change reuses buffered copies of the ``class_value`` bits where
       the bit's own net is on Metal4. In lane 1 the term enters at the hold
       input (B1) of the O21AI that drives D, whose A2 input,
       ``~(load & class_value != 0)``, stands for the load, since
       ``class_value >= 31`` implies ``class_value != 0``
     - The metal stage's layer check of every changed net; sign-off ``rtl``
       of the metal configurations, and the changed-path check of lane 1
       (run r017)
   * - V9
     - The output of ``lane0_band2``'s ``inv0`` has no access point with
       its neighbours' wiring held, so the scratch route cannot reach it
     - low, because the group holds a second inverter
     - ``inv1`` of the same group is used
     - The metal stage's route on both revisions, router violations 0
       (run r017)

Area and power recovery
-----------------------

Revision B lays out the released netlist a second time with its area and
power recovered, beside the released layouts. Its plan had a review
given the requirements and the whole plan (R1 to R5, numbered
apart from the first review's R rows above). R6 to R15 are faults in the
plan or in the first layouts of revision B that this work showed, and R16
a fault of the build that the first clean run of release 1.5 showed. Run r018
is the diagnosis of revision A, and run r019 revision B at commit b3c89fd.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Changing the stage scripts in place moves revision A's layout, so
       ``make metal`` stops at head and the released parts can no longer
       be rebuilt or changed from it
     - high
     - Revision B is a settings file read over the common one
       (``make REV=b``), with its own build folder, configurations and, at
       release, per-layer records. Each of its steps in a shared script
       stands behind a switch that revision A leaves off
     - Revision A rebuilt at commits e9dbdd4 and fbc75f9 (base) and at
       77c6e5d and 528e6a2 (base and ECO revision) equals its per-layer
       records on 34 of 34 layers (run r019)
   * - R2
     - The SRAM clock lead can grow only by what the 0.5 ns skew target
       leaves, so most of the delay cells at the SRAM inputs stay
     - medium
     - The lead is 0.15 ns, since revision B's branches balanced without
       ``buf_16`` leave less room (R15). Hold repair takes only the largest
       delay cell, which gives an SRAM input its 0.4 ns (fast) and 0.9 ns (slow)
       in one or two cells instead of three to five
     - ``make diagnosis`` on revision B: 1,147 cells on 668 SRAM inputs
       (1.72 a pin), against 1,940 on 804 (2.41) in revision A (runs r018,
       r019)
   * - R3
     - Counting only the cells added by repair lets trees rebuilt by design
       leave the count
     - medium
     - One count on both revisions: every buffer, inverter and delay cell
       added after synthesis, designed trees, the scan-enable tree and port
       buffers included, the clock tree and spare groups apart
     - ``make revision-b-count``: 4,705 against the limit of 4,839; its
       self-test fails revision A's build at 9,679 (run r019)
   * - R4
     - The plan left open how utilization is counted
     - low
     - Counted as the floorplan check counts it, routed standard cells and
       macros over the core. Revision B reaches 52.9%, inside the band, so
       the outline is not derived again
     - Sign-off's utilization on revision B, 52.9% (run r019)
   * - R5
     - The idle ratio rises as full load falls
     - low
     - The 12% target stays
     - Idle power on revision B: 10.7% at 137.5 MHz (run r019)
   * - R6
     - The count's baseline of about 12,500 held the 2,765 buffers and
       inverters that synthesis placed and 42 buffers of the APB clock tree,
       so half of it was no target for the count that R3 defines
     - medium
     - The baseline is 9,679 and the target 4,839
     - ``make diagnosis`` on revision A (run r018)
   * - R7
     - Added buffers and hold cells draw 0.847 mW of revision A's 35.302 mW
       at full load, 2.4%, so a cut of 3% cannot come from removing them.
       Revision B's first layouts drew 2.0% more than revision A, all of it
       in the clock tree, whose balance sped its slow branches up with
       ``buf_16``
     - high
     - Revision B balances the branches with sizes up to ``buf_8`` and
       sizes up again a branch left over the slew limit; its clock tree
       draws 11.704 mW against revision A's 12.786 mW
     - Idle power check and ``make diagnosis`` on revision B: 34.191 mW at
       full load, 3.1% under revision A (run r019)
   * - R8
     - The registers, logic, spare groups, ties and clock tree take 543,663
       um2 of revision B, so the area goal leaves 39,542 um2 for the added
       cells, and those of revision B take 48,666 um2
     - high, because the goal is not met
     - Open, in the list of open items: 592,329 um2 against 583,205
     - Sign-off ``goals`` on revision B (run r019)
   * - R9
     - One tie-low and one tie-high a spare group cannot hold a group's
       tied inputs (about 50) under Liberty's fanout limit of 8, which
       sign-off applies to every net
     - medium
     - Revision B keeps revision A's ties, at most 8 inputs each. The plan
       withdrew the item at release 1.6, which builds the ties of at most 8
       inputs as the rule, and the item left the list of open items
     - The spare report on revision B
   * - R10
     - The repair of slew and capacitance on global routes buffers 300 to
       450 nets that break no limit; nine pins broke one, all on the
       test-mode tree (R11)
     - low
     - Revision B leaves that repair out
     - Sign-off ``electrical`` on revision B (run r019)
   * - R11
     - The clock-tree stage moves the clock gates to their taps after the
       test-mode tree is sized at placement, so one of its buffers drove
       3.0 ns of slew and 0.48 pF
     - medium
     - A test-mode tree group that holds a clock gate takes the root
       buffer's size
     - Sign-off ``electrical`` on revision B (run r019)
   * - R12
     - Ordering the chains after the tree moved the lockup latch's clock to
       the new last ``pclk`` flop's leaf, which then drove 9 loads
     - high, because sign-off ``electrical`` failed at both grades
     - The latch keeps its place and leaf, and only its data input follows
       the new last ``pclk`` flop
     - Sign-off ``electrical`` on revision B (run r019)
   * - R13
     - The two synthesis inverters between the test-mode multiplexer and
       the reset tree's root were open to repair, which added two stages:
       9 stages to the registers
     - medium
     - The designed trees keep the nets from their source to the root
     - ``make diagnosis`` on revision B: 7 stages (run r019)
   * - R14
     - Revision B's global routing ends 19 tracks over capacity on 14
       edges: at the west strip's edge beside the back-to-back banks of
       lanes 1 and 2 and at the east strip's edge, where revision A has 6
       on 6
     - medium
     - Open, in the list of open items with its figure; the attempts at
       its cause in release 1.6 are row S6
     - The route stage's congestion report (run r019)
   * - R15
     - Without ``buf_16`` in the balance of the branches, a distributor
       write register's clock arrived 0.500 ns after lane 0's first bank
       SRAM clock at the slow corner on sign-off's parasitics
     - medium, because the skew target was missed by a hair
     - The SRAMs lead their registers by 0.15 ns instead of 0.2 ns; hold
       at the bank inputs then binds at +0.088 ns
     - The own clock tree check on revision B: 0.452 ns (run r019)
   * - R16
     - The self-test of revision B's count check runs a make of revision A
       from within revision B's make, and the settings file reaches the
       flow through the environment, so that make rebuilt revision A's base
       database with revision B's settings. In the clean run of commit
       86a9c07 the self-test was started beside the sign-off runs, revision
       A's base database was rewritten under them, and revision A's metal
       revision failed sign-off's ``frozen`` check against it; the
       self-test failed as well, since it counted revision B's cells
     - high, because the release's clean run failed and a database was
       rewritten without notice
     - Revision A's make clears the settings file (commit d49aa71); the
       clean run was made again from that commit
     - The clean run of release 1.5 (run r021): the count check's self-test fails
       revision A's build, and revision A's databases after the run are
       those that its layout stage wrote

Revision B signed off
---------------------

The plan to close revision B's area goal and global-route overflow at
their causes had a review given the requirements and the whole plan
(S1 to S5). S6 to S9 are faults that this work showed. Run r022
is the diagnosis of revision A and of release 1.5's revision B, run r023
revision B's changes and attempts, and run r024 the clean build of
release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The budget gave the whole logic gap of 14,174 um2 to synthesis,
       where 2,248 of its cells are synthesis's buffers and inverters that
       placement puts back; the margin over the goal was about 3,100 um2,
       and the ECO revision must meet the goal on top of its own cells
     - high
     - Each line of the budget has its credit and condition. Run r022
       found the whole gap in synthesis's buffers and inverters (drive
       strength gave none); revision B's own netlist leaves fan-out trees
       to placement and is built at the highest effort, and its logic is
       8,012 um2 smaller than release 1.5's. With the hold cells sized by
       delay per area, the base meets the goal by 1,369 um2 and the ECO
       revision by 543 um2
     - Logic area by cell function (run r022); revision B by class (run
       r023); sign-off's goals on the four configurations (run r024)
   * - S2
     - The count over revision A's synthesized netlist nets a moved buffer
       to zero and treats ties on one side only
     - medium
     - One count by cell function on both sides, whoever made the cell:
       revision A 12,444, release 1.5's revision B 9,538, revision B 8,412.
       The check's limit is 9,538, and its self-test fails revision A's
       build
     - ``make REV=b revision-b-count`` and its self-test (runs r022 and
       r024)
   * - S3
     - Without high-fan-out buffering at synthesis the output entries' load
       enable has no source of buffers, and a repair tree lands on the
       ECO's tightest port path
     - medium
     - Open. Synthesis still builds the load enable's fan-out as an
       inverter tree of 6 stages within the library's fan-out limit, so no
       fan-out fault arises. Keeping its 19 nets out of repair cost 1,500
       to 1,700 um2 in two layouts and was not adopted, and a repair buffer
       stands behind the port buffer of ``m_axis_tready``. The ECO's moved
       ``m_axis_tready`` keeps +0.144 ns at 160 MHz on the flow's
       extraction
     - Sign-off's fan-out check and the ECO revision's moved-port slack
       (run r024); attempts in run r023
   * - S4
     - The sharper SRAM clock edge helps the address pins only; removing
       each second delay cell on the data pins rests on a lead of 0.25 to
       0.3 ns at the slow corner
     - medium
     - The line is credited by the lead reached. One driver a macro and
       leads of up to 0.3 ns within 0.37 ns of the latest register took
       the fast-corner leads to 0.069 to 0.105 ns, short of the 0.12 ns
       that one cell a data pin needs, for 500 um2 more clock tree, and
       were not adopted. The second cells went instead by repairing hold to
       zero with the largest delay cell and the margin with small cells, and
       after routing each largest cell with hold to spare was tried smaller:
       hold cells 17,362 um2 against 20,699
     - SRAM inputs by macro and pin class (run r022); attempts (run r023)
   * - S5
     - About 15,800 um2 of ties in the spare class, worth about 10,000 if
       shared at 8
     - none
     - Not adopted, as the plan said: 1,059 ties, 874 of them at 8 inputs;
       the spare groups' 71 ties of one input and 71 of two are what is
       left of each group's tie-low and tie-high inputs
     - Ties by inputs (run r022)
   * - S6
     - The plan's cure of the overflow, macro edges and the gcell grid in
       line, assumed that a macro corner's partly covered gcell was the
       cause. The router takes only its own 7.2 um grid, and macro edges
       on its lines gave 127 and 135 tracks over, against 31 to 38 without
       the move: a pin edge on a gcell line leaves the pins' gcells no
       capacity. Holding the skid's registers between the channel mouths
       gave 948 tracks
     - medium, because the overflow stays open
     - Open, in the list of open items with the figures of the current
       layouts (release 1.6's revision B had 34 tracks on 23 edges at the
       routing stage). Detailed routing has no violation
     - The routing stage's congestion report and ``make route-overflow``
       (runs r023 and r024)
   * - S7
     - Revision B's netlist at the highest effort merges the crossing reset
       synchronizers' test-mode bypass into the enables of the crossings'
       copy and snapshot clock gates, so that sign-off's crossing check
       finds ``presetn`` reaching them in func mode
     - low, because with ``test_mode`` low neither enable depends on
       ``presetn`` and a single change of it cannot move the enable
     - Revision B's configurations list the path as scheme ``other`` with
       that reason, which sign-off prints as not verified. Keeping the
       synchronizers' outputs as nets in synthesis mends the structure, but
       its layout came out 3,300 um2 larger, over the area goal
     - Sign-off's crossing check on revision B (run r024); equivalence of
       the netlist with the RTL
   * - S8
     - A make of revision A inside one of revision B (the count check's
       self-test) took revision B's netlist from the environment and
       rebuilt revision A's layout from it, as R16 found for the settings
       file
     - high, because a released database would have been rewritten in the
       clean run
     - Revision A's netlist is set outright (commit c0d234e); revision A's
       layout was built again and found equal to its records
     - The clean run of release 1.6 (run r024): revision A's databases at
       the end are those its layout stage wrote
   * - S9
     - Two register clock pins of a lane 0 leaf read 160 ps at typical in
       sign-off, over the 150 ps limit: placement put the registers 400 um
       from the rest of the leaf's pins, and the tree's sizing reads the
       leaf's output, not its far pins
     - medium, because sign-off's clocks check failed on revision B
     - The routed repair sizes such a leaf up, or gives a leaf of the
       largest size a twin beside the far pins (commit 20459f6, mended in
       row S10); largest clock pin slew 0.153 ns at the slow corner on the
       flow's extraction, 146 ps at typical in sign-off
     - Sign-off's clocks check on revision B at both grades (run r024)
   * - S10
     - S9's first fix gave a leaf of the largest size a twin on the leaf's
       own input net, whose driver then had 9 loads: sign-off's fan-out
       check failed revision B's four configurations in the clean run of
       commit faa9635 on that one pin, every other check passing
     - high, because it stopped revision B's sign-off in the release's
       clean run
     - The twin hangs on the nearest net above the leaf with room under
       the fan-out limit, through one buffer a level climbed, so the far
       pins keep their number of stages (commit e4365ec)
     - Development sign-off of revision B's four configurations at commit
       e4365ec: SIGNOFF PASS on all four (run r024); the clean run of that
       commit is still to be made

APB counter pairs and BUSY
--------------------------

Two faults at the APB registers were found after release 1.6 (A1 and A2).
The changed rules of the interface specification, section APB registers, and
its row for ``presetn`` alone were then read against the requirements and the
whole plan (A3 to A10). The tests named are in the
``config`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1
     - GEOMETRY 1, one slice through an idle core, and the counter reads
       S S P, P P S or S P S back to back around the edge at which the
       slice leaves: the last two come from two snapshots in about half of
       the phases, because a counter read made while a hold was open closed
       it
     - high
     - A counter read loads the newest snapshot as its answer is registered
       and opens a hold; inside it a read of the other counter than the
       access before it is held. A read of the same counter loads, so a
       polling loop is never frozen. The acknowledge is registered once more,
       so a loading read sees a count no earlier than before
     - Chains S S P, P P S and S P S at 41 start points each fail on the
       old RTL; polling loops of one counter and of both show that no loop
       is frozen
   * - A2
     - One slice through an idle core with STATUS read back to back: BUSY
       reads 0 for one read in about half of the phases, 10 to 12 cycles
       after the last beat was accepted, since the distributor's term ends
       with ``bank_done`` one cycle before the lane's registered term rises
     - high
     - The lane's term also holds on ``bank_done``, and the distributor's
       term counts an accepted beat that will be written from the edge that
       took it. The lane's term stays up one cycle after its last word is
       read, while the assembler's rises at that read, so that hand-over has
       no gap
     - STATUS read back to back at 11 phases while one slice passes; fails
       on the old RTL
   * - A3
     - S P, two idle cycles, S P: with a hold of seven edges alone the third
       read is held and the fourth loads, so the second pair splits
     - high
     - An idle cycle after a held read ends the hold, so a chain continues
       only back to back; a read after idle cycles is still held when it
       follows a loading read
     - S P with 1, 3 and 5 idle cycles, and S P, idle, S P with 1 to 3;
       each fails with the idle rule taken out
   * - A4
     - The count bounds depend on the kind of handshake, which was not stated
     - medium
     - The specification states a toggle handshake with two flops each way
       and the acknowledge registered once more
     - Specification text
   * - A5
     - The loop bounds did not follow from a stated first edge
     - medium
     - A count is in the copies by the eleventh rising ``pclk`` edge after
       the slice's last beat where no hold has delayed it (two round trips
       of the handshake when the count changes just after a snapshot). A
       one-counter loop loads every second edge and returns it by the
       twelfth, an alternating loop loads
       every eighth and returns it by the twenty-second
     - Polling loops: worst seen 6 and 12 rises
   * - A6
     - After ``presetn`` alone on an idle core the counters do not change,
       so a rule of a snapshot on a change gives no copy
     - medium
     - None needed in the design: the reset clears the core-side snapshot,
       so a new one is taken at once. The specification says so and adds the
       hold
     - ``restart`` (``presetn`` at beat 100, then the counters)
   * - A7
     - ``rst_n`` low and a ``presetn`` pulse: 0x8 by one rule, 0 by the other
     - medium
     - The ``presetn`` row reads 0x8 while the core is in reset
     - Specification text
   * - A8
     - BUSY falling and rising again within a ``pclk`` cycle meets the rule
       of the fourth edge twice on one read
     - medium
     - The rule holds until the next change, and a change undone within a
       ``pclk`` cycle may not show
     - Specification text
   * - A9
     - A pair across a core reset returns a count and then 0
     - low
     - The reset rule applies whatever a hold keeps
     - Specification text
   * - A10
     - BUSY can read 0 before SLICE_COUNT shows the slice
     - low
     - None in the design; the specification states that there is no order
     - Specification text


Layouts of the mended RTL
-------------------------

Every handed-off layout was made again from the mended RTL (run r027). The
rows give what that rebuild found and how each item was settled.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - Metal revision 2's change file named nets by their synthesized names
       (``net8017``, ``_39554_`` ...), which the mended netlist gives to
       other nets or drops, so it would have wired the wrong functions or
       stopped
     - high
     - The change file is made again on the new base. Each reused net is
       chosen by its function, from signatures that simulate the netlist
       from random register words (``scripts/net_signatures.py``); each
       lane's new D function was checked by signatures on the base and the
       ECO revision before the run. The old file is kept in ``retired/``
       with the commit at which it runs
     - Sign-off's ``rtl`` and ``equiv`` of the four metal configurations
       against revision 2's patched RTL; ``make metal-paths``
   * - L2
     - Every copy of lane 1's OR of bits 16 to 6, lane 2's
       ``class_value[3]`` and lane 3's ``class_value[4]`` runs on Metal4 in
       the new base, and a changed net is routed again whole, so the change
       cannot be made on Metal1 to Metal3
     - medium, because Metal4 and Via3 are two more masks
     - The change file declares Metal1 to Metal4 with Via1 to Via3 and routes
       on Metal2 to Metal4; the frozen layers of the metal configurations
       are Via4 to TopMetal2. The plan allows Metal4 with its reason written
     - ``make metal-layers-list`` and its self-test (a list without Via4
       fails); the layer records of both metal revisions
   * - L3
     - Lane 1's first NOR2 had no access point for its output with the
       neighbours' wiring held (router message DRT-0073), and lane 3's
       group at band 4 gave a 221 um D net without a ``buf_4``
     - low
     - Lane 1 takes ``nor3``; lane 3 takes the group at band 2, 23 um from
       its register
     - The metal stage's finish (new nets over 200 um without a ``buf_4``
       stop it) and its self-test at 100 um
   * - L4
     - Revision B laid out from the mended RTL with release 1.6's flow is
       1,449 um2 over its area goal in the base and 2,275 um2 in the ECO
       revision, the growth spread over the repairs' buffers and hold cells
       in every unit
     - high
     - Area recovery in revision B: cells with setup slack to spare are
       sized down on global routes to that stage's margin and on the
       extraction to the setup margin and the hold cells' guard, with hold
       repaired after each. A driver of more than 0.1 pF keeps its size on
       the extraction, since without that bound the routed layout missed
       setup through a NAND2 sized down on a 0.149 pF wire. Base 582,375
       um2, ECO revision 583,201 um2, 4 under the goal; a placement setup
       margin of -0.6 ns (584,373 um2, setup missed) was not taken
     - Sign-off's ``goals`` and ``slack`` on revision B's four
       configurations
   * - L5
     - The mended distributor's busy term gives a path from the assembler's
       skid register to the status register across the die, -0.825 ns at
       revision B's clock-tree stage at 160 MHz
     - medium
     - Met by the repairs on global routes and after routing in both
       revisions; no multicycle or false path is set on it
     - Sign-off's ``slack`` at 160 MHz
