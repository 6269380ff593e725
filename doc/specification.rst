Masthead-CIR specification
==========================

Masthead-CIR accumulates the channel impulse response (CIR) of an HRP UWB preamble and finds
its leading edge for an industrial locating anchor. It sits between the RF front end and two
neighbours on the core clock, the packet-sync unit and the ranging unit. The block is built in
IHP SG13G2 at 133 MHz as four hardened lane partitions (``cir_lane``, instances ``u_lane0`` to
``u_lane3``) around a spine of top-level logic in ``masthead_cir``. It holds 16 single-port
SRAM macros and about 75,000 placed cells.

What is seen at the ports, the ring map, the result record and the ordering rules are given in
*Masthead-CIR interface*. This page explains how the design meets them and derives its
budgets, sizes and margins. Chip-level use is described in *Masthead-CIR integration notes*.
Findings R1 to R11 refer to *Design review*.

Data flow
---------

The front end presents a group of four 6-bit I/Q samples on each edge of ``clk_sample``. The
spine captures the group in registers with no logic in front of them, requantizes each
component to ``SAMPLE_WIDTH`` bits (4, set in ``cir_pkg``) on the next edge and writes it into a
16-entry dual-clock FIFO. A group is therefore written at the second ``clk_sample`` edge after
the one that captures it. The read side moves the oldest group into a read register, and it is
offered to the frame control one core cycle after its write pointer has passed the
synchronizer. Everything after the FIFO runs on
``clk_core``. The core pops at most one group per cycle, so about one cycle in sixteen carries
no group and a valid bit travels with the data. Between frames the core keeps popping and
discards the groups, so the FIFO never holds old samples and never overruns while idle (R3).

Phase p of each group goes to lane p. The lane shifts its phase into a 127-stage delay line and
a pipelined ternary adder tree correlates the line against the active code, one code chip per
stage. The chip spacing of 4 is the phase split itself. The lane sends one complex correlation
per valid cycle to the spine, whose 4x4 rotator returns it to the lane and tap that the current
sample offset selects. There it is added into the CIR buffer that the frame owns.

Each lane holds four ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros behind ``cir_sram``: the even
(64) and odd (63) taps of buffer A and of buffer B. When a frame's last correlation has been
written, the detector in the spine reads that buffer over four 48-bit read buses, one tap from
every lane per cycle, while the next frame accumulates into the other buffer. It sends a
128-bit record on the result link. The register ring on ``clk_ring`` loads the code and the
detector settings and returns the status.

Units
-----

====================  =====  ==============  ==================================================
unit                  level  clock           job
====================  =====  ==============  ==================================================
sample capture        spine  ``clk_sample``  registers ``smp_i`` and ``smp_q``, requantizes a
                                             cycle later
sample FIFO           spine  both            dual-clock, Gray pointers, read register
frame control         spine  ``clk_core``    frames, steps, decision points, withheld pops
rotator               spine  ``clk_core``    phase to lane, tap index, buffer, load flag
delay line and tree   lane   ``clk_core``    ``cir_lane_delay_line``, ``cir_lane_tree``
accumulator           lane   ``clk_core``    ``cir_lane_accumulate``, one strip per bank pair
read path             lane   ``clk_core``    ``cir_lane_read``, detector reads
detector              spine  ``clk_core``    magnitudes, peak, noise, search, fit, record
result register       spine  ``clk_core``    holds one record for the link
ring segments         both   ``clk_ring``    spine 108 bits, ``cir_lane_code`` 254 bits
BIST                  both   ``clk_core``    march in the spine, compare in ``cir_lane_bist``
reset synchronizers   spine  each clock      ``cir_reset_sync``, and ``cir_sync`` for the
                                             core's view of the sample reset
====================  =====  ==============  ==================================================

Pipeline
--------

A correlation takes five core cycles from the lane's correlation register to the SRAM write.
Each crossing of the lane boundary has a register on both sides, so the spine's part of the
path never depends on where inside a lane a signal ends.

====  ===========================================  =====
edge  register                                     level
====  ===========================================  =====
0     correlation register                         lane
1     rotator input                                spine
2     rotator output, with tap, buffer and load    spine
3     accumulate input                             lane
4     SRAM read, address captured                  lane
5     SRAM write                                   lane
====  ===========================================  =====

The rotator decodes the source phase of each output lane into one-hot select flops one stage
before its output register, alongside the slot's tag, so the steering between the input and
output registers is an AND-OR driven from flops.

The lane's correlation appears ``CORR_LATENCY`` (6) cycles after its sample input and read data
``READ_LATENCY`` (3) cycles after a read request (*Masthead-CIR interface*, Lane partition
ports). Both are constants of ``cir_pkg``.

The accumulate step is a read-modify-write with one cycle from read data to write data. The read
at edge 4 returns data about 5.2 ns later at the slow corner, the correlation is added and the
sum goes to the same macro at edge 5. That leaves 7.29 ns (the period less 3% uncertainty) for
5.5 ns of SRAM access, a 24-bit add and the wires. Each macro has its own adder, placed under
its pins, so the read data passes one mask gate (zero on a frame's first symbol) before the add
and no select between the buffers. Consecutive taps alternate parity, so the even bank writes tap j while the odd bank reads
tap j + 1. The rule is that a bank is never read in a cycle in which it writes (R4). The lane
asserts it.

At a symbol boundary the wrap from tap 126 to tap 0 would put two even reads in a row. The frame
control withholds two FIFO pops after the boundary group, and sends the boundary group's
new-symbol correlations two slots after its old-symbol ones (*Masthead-CIR interface*, Where
requests meet). The bubble travels with the data, so the five-cycle latency is kept. A retard
step skips position 507 and an advance step drops one sample, and neither breaks the
alternation, so steps cost no bubble.

On the first symbol of a frame the rotator sets the load flag and the lane writes the
correlation alone, so no buffer is ever cleared. Position 507 has its own written flag per
buffer in the frame control, because a retard in symbol 0 leaves it unwritten there.

Throughput
----------

A symbol of 508 samples is 127 groups. At 124.8 Mgroup/s it lasts 127 x 8.012 = 1,017.5 ns,
which is 135.3 core cycles at 133 MHz, so there are 8.3 spare core cycles per symbol. The two
withheld pops use two of them and leave 6.3.

The FIFO depth follows from its occupancy (R6). With two-flop Gray synchronizers an entry is
busy for up to 5 sample periods in steady flow, from its write until the returning read pointer
frees it. The two withheld pops add 2 and a late resolution of either synchronizer adds 1, so
at most 8 entries are in use. The read register takes the oldest group out of its entry, so
during withheld pops it holds one group that would otherwise occupy an entry, and the count does
not grow. We choose 16 entries, which leaves 8 spare. After a withheld pair
the backlog drains at 1 - 124.8/133 = 0.062 groups per core cycle, in 33 cycles, long before
the next boundary at least 126 groups later.

The accumulators cannot overflow. A correlation is at most 127 x 2^(W-1) in magnitude, which is
2,032 at W = 5, and 4,096 symbols of it make 8,323,072, below 2^23. At W = 4 the correlation
needs W + 7 = 11 bits (at most 1,016).

Detection
---------

The detector reads one tap from every lane per cycle, in three passes over the buffer. The
first reads all 127 taps and finds the peak and the noise floor. The second reads the search
window from its earliest position and stops at the first magnitude above the threshold. The
third reads the three positions of the fit. Each pass takes ten cycles after its last read to
empty the read pipeline (the request register, the lane's read latency of 3, the spine's data
register, three magnitude stages and the registered threshold compare). The table gives
``detect_cycles`` as defined in *Masthead-CIR interface*, Result link, from the schedule of
``cir_detector``.

==================================================  ===========
step                                                core cycles
==================================================  ===========
pass 1, 127 reads and the pipeline                  137
peak tree, two rounds of compare and select         4
noise sum and threshold in 16-bit halves            22
pass 2, up to 128 reads and the pipeline            138
pass 3, three reads and the pipeline                13
fit, 8-bit restoring divide                         9
wrap rule and record load                           2
total                                               325
==================================================  ===========

Pass 2 reads floor((s + W) / 4) + 1 taps, with W = min(``search_len``, 507) and s the window's
first position modulo 4, so a search of the whole window reads 127 or 128 taps. With thresholds
that no position before the peak exceeds (for example ``noise_scale`` and ``peak_scale`` at
255), every one of them is read and ``detect_cycles`` is 324 or 325. That is the worst case,
and the limit of 1,024 leaves about 700 cycles in hand. A hit early in the window stops the
reads about ten cycles after its own read, so typical data gives about 200. The buffer swap
comes 11 cycles after the edge that takes the frame's last group (the lane's ``CORR_LATENCY``
and the five-cycle pipeline), so a record comes at most 336 core cycles after the last group.
The testbench's workload measures 230 cycles.

The read buses meet at the centre of the spine, where wires of several hundred microns are
normal, so every wide compare or multiplexer of the detector ends in a register. In the first
pass each lane's peak tracker registers only the one-bit result of comparing a magnitude with
the lane's peak and with the magnitude before it, and the peak takes the delayed magnitude a
cycle later. The noise sums add their low and high halves on consecutive cycles. The four lane
peaks then meet in a tree of two rounds, each a compare in one cycle and the select from its
registered result in the next, in the same four cycles that a sequential search over the lanes
would take. The frame control loads the noise window, the position 507 flag and the magnitude
shift of the detected buffer into registers at the detection start, and the detector's clock
gate is enabled from flops.

Clocks and resets
-----------------

==============  ==========  ========  ===================  ============================
clock           frequency   period    enters               drives
==============  ==========  ========  ===================  ============================
``clk_core``    133 MHz     7.518 ns  east edge, middle    spine and lanes
``clk_sample``  124.8 MHz   8.012 ns  west edge, middle    sample capture and FIFO write
``clk_ring``    25 MHz      40 ns     south edge, spine    ring segments
==============  ==========  ========  ===================  ============================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps. The crossings are:

* the sample FIFO (Gray pointers, two-flop synchronizers in ``cir_sync``)
* the ring update into the core, synchronized in each segment, with the ring bits held still
  by the host protocol while they are copied
* the status snapshot into the ring, qualified by a synchronized toggle
* the reset synchronizers, and each reset's view of another domain's reset

No other signal crosses between clocks. ``clk_sample`` runs with the 48 sample bits along the
west channel to the capture registers at the west side of the spine. The data's wire delay then
tracks the clock's insertion, and delay cells are added only where the hold check at the
capture registers still fails. This matters because the sample budget counts from the clock pin
with a minimum input delay of zero.

Each reset is active low with asynchronous assertion. Its release is synchronized by two flops
(``cir_reset_sync``) in each domain that it resets. The lanes receive ``rst_core_n`` and
``rst_ring_n`` from the spine's synchronizers, and those release paths are timed as recovery
and removal at the top. The core reset then passes one release flop (``cir_reset_stage``) in
each lane and one in the spine, all clocked by ``clk_core`` and fed by the same synchronizer,
so every level leaves the reset in the same cycle. From release 1.3.1 the lanes' ring reset passes a
latch of two cells after the copy hold (``cir_reset_hold``), which lets it rise only with the
spine's synchronized ring reset (design review D10 and L5). The lane's flop sits beside its root clock
gate on the lane's early, ungated branch. Without it the spine's synchronizer, which is clocked
late in the block's tree, drove the root gates' enables directly and missed their setup by
about 1 ns in flat timing, because a root gate is clocked at the start of its lane's branch. In test mode the pins drive the flops directly. What each reset alone
does is specified in *Masthead-CIR interface*, Resets.

Instead of ``cir_reset_sync``, the core side of the sample FIFO sees the sample reset through a
plain two-flop synchronizer (``cir_sync``), so the read side and the frame control see its
assertion at a core edge too, the second or third after the pin falls. An asynchronous assertion
could clear the read register's ready flag part way through a cycle, and registers that only the
core reset clears could then take a pop that the others miss. The status snapshot and its ready
toggle are cleared by the ring reset alone. The toggle flips three core cycles after the
snapshot, and only if a two-flop synchronizer of the core reset on ``clk_core`` then still shows
no reset, so a snapshot whose capture met a core reset, and which may hold status that the
reset had cleared in part, is never loaded into the ring. The core reset sets the sample
reset's synchronizer, so the read side leaves a core reset two cycles after the rest of the
core, before the first group can arrive.

The minimum reset length (*Masthead-CIR interface*, Resets) is set by the slowest handshake that
a reset must clear. A status load into the ring takes up to one ring cycle to launch the toggle,
two to synchronize it and one to load, which is four ring cycles (160 ns). The sample synchronizers
need two of their own cycles (16 ns), and the core release and the core's view of a sample
reset three core cycles each (22.6 ns). We round the ring figure up to five ring
cycles, 200 ns. All clocks must run while a reset is low.

Clock gating and insertion
--------------------------

The gates are ``sg13g2_slgcp_1`` behind ``cir_clock_gate``, with the test enable tied to
``scan_en | test_mode``. No clock passes more than two gates.

========================  =====================================================================
level                     gates
========================  =====================================================================
lane root                 one at the lane's ``clk_core`` input, open while the lane accumulates,
                          serves a read, runs BIST or loads its code registers
lane units                delay line, tree pipeline, accumulate path, read path, pending and
                          active code registers, BIST compare
lane SRAMs                one gate per macro, with ``A_MEN``, open only in cycles that access it
lane ring                 ring segment, on ``ring_shift``
spine units               detector, rotator, result register, BIST, FIFO read side
spine FIFO entries        each entry written through its own gated ``clk_sample``
spine ring                ring segment, on ``ring_shift`` or the status capture (R7)
========================  =====================================================================

The first register of the delay line runs on the ungated clock, because it must see
``smp_valid`` before any gate can open for it. The synchronizers, reset synchronizers and gate
enables are also ungated. At least 90% of all flops must sit behind a gate.

A gate with reset flops behind it is also open while that reset is low, so those flops are
clocked through the reset and leave it in their reset state from any start state. Silicon
clears them by the reset level alone, but a derived reset that starts low never falls, and a
simulation from a random start would keep them at their start values. Gates that feed only
macros or flops without reset stay closed, so a reset costs no macro access.

The insertion limits hold at the slow corner with the 5% late derate (R9). A limit of L ns
derated therefore allows L / 1.05 ns nominal, which is 4.86 ns from the block pin and 2.57 ns
inside a lane.

.. list-table::
   :header-rows: 1

   * - insertion of ``clk_core`` or ``clk_sample``
     - limit, derated
     - plan, nominal
     - plan, derated
   * - core, block pin to any register
     - 5.1 ns
     - 4.6 ns
     - 4.83 ns
   * - core, block pin to lane clock pin
     -
     - 2.2 ns
     - 2.31 ns
   * - core, lane clock pin to lane register
     - 2.7 ns
     - 2.4 ns
     - 2.52 ns
   * - core, spine registers
     - 5.1 ns
     - 4.3 to 4.6 ns
     - at most 4.83 ns
   * - core, lane clock pin to SRAM clock pin
     -
     - 1.7 ns
     - 1.79 ns
   * - sample, block pin to register
     - 2.7 ns
     - 1.5 ns
     - 1.58 ns

Spine registers sit up to 0.3 ns below the lanes' latest register and never above it. The
builder of the top's tree aims the spine's registers at each lane's clock pin plus the
clock-tree insertion in the lane's view (2.04 to 2.07 ns at the slow corner, which ends before
the lane's latest register), and balances with chains of delay buffers. The spine's own spread
then put its latest register 0.116 ns after the lanes' latest in release 1.2.1. The clock tree
stage therefore takes three delay-buffer stages off every path to a spine register, below the
last branch point that the path shares with a lane (``SPINE_CLOCK_CUT``). It removes buffers
from the spine's own chains, and a branch with fewer of its own, such as the detector's, is
connected that many stages higher on the chain that it shares with a lane. Each stage is about
0.1 ns, so every spine core register moves 0.30 to 0.32 ns earlier at the clock tree stage and
no lane moves. In release 1.2.2 the spine's latest core register ends 0.197 ns below the
lanes' latest (3.775 against 3.972 ns). Delay buffers ahead of the lanes' clock pins would
also meet the rule, but they run in idle at about 21 uW each, while the cut removes 14 buffers
that ran in idle.

The macros are clocked 0.7 ns before the lane's registers. The clock tree stage moves each
macro's gate up the built tree and aims it 0.2 ns earlier than that, because routing lengthens
the net from the tree to the moved gates beyond the placement estimate (release 1.2 came out
0.462 to 0.541 ns early without it). The walk ends at the root gate's first buffer, and the
routed lane has its macros 0.644 to 0.657 ns early. Their inputs want about 1.0 ns of hold at
the slow corner and 0.4 ns at the fast corner, and their setup is about -0.9 ns, so the early
clock covers the hold without delay cells and gives the read path more time. The read-modify-write
starts and ends at one macro and neither gains nor loses. No lane port path may end at a macro
pin (R8), so each BIST input is registered at the lane edge.

Modes
-----

=====  ========================  ===============================================
mode   core, sample, ring clock  held by case analysis
=====  ========================  ===============================================
func   7.518, 8.012 and 40 ns    ``test_mode`` 0, ``scan_en`` 0, ``A_BIST_EN`` 0
shift  40 ns on every clock pin  ``test_mode`` 1, ``scan_en`` 1
bist   7.518, 8.012 and 40 ns    ``test_mode`` 0, ``scan_en`` 0, ``A_BIST_EN`` 1
=====  ========================  ===============================================

In shift the tester drives all clock pins at 25 MHz and all gates are open. With ``test_mode``
high and ``scan_en`` low the block is in scan capture. Every flop then takes its functional next
state at the tester's clock edge, every clock gate is open and the reset pins drive the flops
directly. A register held only by its gate loads at every edge, so the lanes' ring segments move
with ``ring_shift`` low while the spine's segment keeps its bits (*Masthead-CIR interface*,
Register ring). The block leaves capture with ``test_mode`` low and then all three resets pulsed
together. Capture is not one of the three modes above, so sign-off does not time it. Its paths
are the functional ones at 40 ns, and the paths between clock domains are left to the test
program, which must pulse one clock at a time in capture. The memory BIST runs at the core clock
(*Masthead-CIR interface*, Memory BIST), starts only when no buffer is in use (R5) and drives
the 16 macros in parallel through their BIST pins. ``A_DLY`` is tied to 1 in ``cir_sram``.

Levels
------

======================  ==================  ===================  ==================================
level                   module              own cells, estimate  instances
======================  ==================  ===================  ==================================
lane partition          ``cir_lane``        16,000 and 4 SRAMs   ``u_lane0`` to ``u_lane3``
top                     ``masthead_cir``    11,000               1, spine logic in ``u_spine``
======================  ==================  ===================  ==================================

The sign-off names are the module names. Cell counts are set after the first synthesis. The
requantized width changes the lane size most. ``SAMPLE_WIDTH`` of 3 to 5 is accepted after a
trial synthesis and does not change throughput.

The first synthesis (ORFS, ``SAMPLE_WIDTH`` 4) gave 16,135 lane cells with 2,481 flops, 4 SRAMs
and 13 clock gates, close to the planned 16,000, so ``SAMPLE_WIDTH`` stays at 4. The top's own
logic came to 15,419 cells without buffers, well above the planned 11,000, mostly because every
flop without a reset gets a tie cell and the detector's datapath is wider than estimated. The
spine is therefore the level to watch for area (see Floorplan).

The lane is signed off by itself, and its port budgets are ours. Every core interface is
registered on both sides. After 0.226 ns of setup uncertainty a spine-to-lane path has
7.292 ns. The spine side needs about 1.1 ns (clock to output, a repair buffer, about 400 um of
wire and 0.26 ns of OCV on the split clock tree) and the lane side about 1.2 ns, so we give the
spine 4.0 ns and the lane the remaining 3.29 ns, both with about 2 ns of margin. A minimum of 0
covers spine registers clocked up to 0.3 ns early. Budgets count from the mean clock arrival at
the lane's registers, and the flat timing check at the top covers the real paths.

.. list-table::
   :header-rows: 1

   * - lane ports
     - clock
     - input
     - output
   * - ``smp_*``, ``acc_*``, ``rd_valid``, ``rd_tap``, ``rd_buffer``, ``bist_*`` inputs,
       ``ring_copy``, ``ring_commit``
     - ``clk_core``
     - 4.0 ns
     -
   * - ``corr_*``, ``rd_data_*``, ``bist_fail``
     - ``clk_core``
     -
     - 4.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_out``
     - ``clk_ring``
     - 14 ns
     - 14 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - every clock at 40 ns
     - 16 ns
     - 16 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - 3.5 ns to every reset pin
     -

The ring ports keep the block's own 14 ns ring budget. The lane has no ring update port: the
spine synchronizes ``ring_update`` and sends ``ring_copy`` and ``ring_commit``, which take the
core budget of the other spine inputs. The 16 ns scan budget is the tester's 12 ns at the block
pins plus up to 4 ns of wire from the south edge. The 3.5 ns reset bound leaves 3.8 ns for the
spine's synchronizer flop and its wiring to the lane.

The copy from the ring segment into the pending code crosses from ``clk_ring`` to ``clk_core``
and is held to one core period, while the ring stands still. ``scan_en`` and ``test_mode`` are static in all three modes.

Floorplan
---------

.. code-block:: text

           north edge: VDD and VSS taps on TopMetal2, three each
    +-----------------+-------+-----------------+
    | u_lane0   (R0)  |       | u_lane1   (MY)  |
    |   correlator    |       |   correlator    |
    |   SRAM pairs  * | spine | *  SRAM pairs   |
    +- west channel --+       +-- east channel -+
    |   SRAM pairs  * |       | *  SRAM pairs   |
    |   correlator    |       |   correlator    |
    | u_lane2   (MX)  |       | u_lane3  (R180) |
    +-----------------+-------+-----------------+
      south edge: ring and test pins, VDD and VSS taps
    west: clk_sample, samples      east: clk_core, sync, result
    * lane pins, on the spine side, near the block centre

The lane master has its pins on its east edge near its south end. Mirrored into the four
positions, the pins of all lanes meet at the centre of the block, where the rotator, frame
control and detector sit.

**Lane outline.** Utilization is standard cells and macros over the core area of the routed
lane without fill, and it is 54%. We estimated 330,000 um² of cells. A macro measures 784.48 x
64.36 um (50,489 um²), so the four take 201,956 um². The lane core is then
(330,000 + 201,956) / 0.54 = 985,100 um². The macros lie east-west in R0 or MX, flush with the
west edge of the core, so the lane is wider than 784.48 um by a column on its east side, which
carries every upright wire past the macros and the logic that both pairs share. The first
placement at 850 um left a column of 55 um, which that logic filled to 85% near the pins, and
the clock tree then found no room there (run record *Lane clock tree and routing*), so the first
routed lanes were 880 x 1,160 um. At RTL freeze the routed lane held 403,626 um² of cells, and
with the macros it filled that core to 60.56%. The outline is therefore set from the routed
figures: (403,626 + 201,957) / 0.54 = 1,121,450 um² of core. The core keeps ten sites (4.8 um)
from the west and east die edges and one row (3.78 um) from the north and south edges. We kept
the aspect of the first lane and took a die of 931.2 x 1,228.5 um, a whole number of sites
wide, whose core of 921.6 x 1,220.94 um holds exactly 323 rows (1,125,218 um², 53.8% at the
freeze figures). The column east of the macros is then 137 um wide.

Release 1.2 builds the lane's clock tree from smaller buffers (Power). A trial lane on the old
outline lost 17,091 um² of cells with them and came to 52.5%. The lane therefore loses six rows
of height: a die of 931.2 x 1,205.82 um (1,122,860 um²) and a core of 921.6 x 1,198.26 um, 317
rows and 1,104,316 um², which the trial's 388,784 um² of cells and the macros fill to 53.5%. The
die area must stay within 1,121,000 and 1,166,000 um², and one row less would give 1,119,340
um², so this is the smallest outline that the window allows. The SRAM stack keeps its place at
the south end, and the correlator above it loses 23 um. The routed lane of release 1.2 holds
388,369 um² of cells, 53.46% with the macros, and that of release 1.2.1 holds 390,116 um²,
53.61%.

**Inside the lane.** The macro pins all lie on one long edge, so the macros stand in two facing
pairs at the south end of the lane, nearest the pin corner. An R0 macro has its pins on its
south edge and an MX macro on its north edge. In each pair the MX macro is below and the R0
macro above, with the pins facing a logic strip between them. The even macros of buffers A and
B form the pair nearer the south edge and the odd macros the other. A strip holds its pair's
read mux, the two macros' accumulate adders, write data and BIST compare, about 1,700 cells.
The strips are 20 rows (75.6 um) high. At 16 rows the adders' prefix wires and the pin escapes
used every sideways track over the upper data bits once hold and timing repair had added their
buffers, and once each macro had an adder of its own, 18-row strips overflowed sideways in the
global route after repair. With the halos, the SRAM region is about 405 um high, and the
correlator fills the remaining 732 um, with its delay line in the order of the tree.

**Spine.** The spine runs the full height and holds all of the top's own cells. The first
estimate of 11,000 cells at the lane's average of 20.6 um² gave 227,000 um², which at 54% over
the block height needed 175 um. Placed without scan, the spine's 19,451 cells took 295,000 um²
and filled its 170 um of rows to 72%. Scan replaces each of its 3,166 flops
(``sg13g2_dfrbpq_1``, 49.0 um²) with ``sg13g2_sdfrbpq_1`` (63.5 um²), which adds 46,000 um², so
the same rows would be 84% full. We aim at about 60% at placement, because the clock tree, hold
repair and routing still need room in the spine. The rows span the block height less one row at
each end, 2,393 um, so 341,000 um² at 60% need 237 um of rows. We take a 240 um spine, whose rows
are 235.68 um wide between the lanes' 2 um halos, for a planned 60.5%. The first placement with
scan filled them to 61% (346,000 um² in 20,205 cells). Routing, not area, then set the width.
The lanes own Metal1 to Metal5 over their area, so every top-level wire between the lanes' pins,
the block pins and the spine's units runs in the spine, mostly upright along its 2,400 um. A
global route of the 240 um spine overflowed 78,000 times, mostly on Metal2 and Metal3, with
Metal2 88% used. We widen the spine to 360 um, half as many tracks again, which fills its rows
to about 41%, and the first global route of that spine had no overflow.

**Channels and margins.** The two lanes on each side of the spine are separated by a plain
channel of 59.64 um, just inside the maximum of 60 um. The west channel carries the samples, ``clk_sample`` and
``rst_sample_n`` to the spine, and the east channel carries ``clk_core``, the sync strobes and
the result link. The west and east margins are 30 um. Each carries a TopMetal1 trunk per rail
(Power grid) and the pin escapes. The north and south margins are 10 um and keep the lanes clear
of the block edge.

**Block outline.** The lane's abstract measures 880 x 1,160 um. The width is
30 + 880 + 360 + 880 + 30 = 2,180 um. The channel between the lanes on each side rounds down to
whole Metal3 tracks, 142 x 0.42 = 59.64 um, because the lanes' pins must lie on those tracks and
60 um is the maximum. The height is then 10 + 1,160 + 59.64 + 1,160 + 10, rounded up to
2,400 um, and the outline is 2,180 x 2,400 um (5.23 mm²). Any fraction of a micron goes to the
north margin. The outline is reviewed against the routed cell area at RTL freeze.

**Pins.** The top routes signals on Metal1 to Metal5, and a lane owns those layers over its own
area, so each pin must reach the spine through a channel mouth or a margin. Pin pitches are
whole multiples of the flow's track grid, which is 0.42 um for the horizontal layers (Metal3,
Metal5) and 0.48 um for Metal4.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``smp_i``, ``smp_q``, ``clk_sample``, ``rst_sample_n``
     - 50
     - Metal3, 0.84 um pitch, 42 um inside the 60 um mouth
   * - east
     - ``res_*``, ``sync_*``, ``clk_core``, ``rst_core_n``
     - 137
     - Metal3 and Metal5 alternating, 0.84 um pitch on each layer, 114 um centred on the mouth
   * - south
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_*``, ``test_mode``
     - 88
     - Metal4, 0.96 um pitch, 84 um centred on the spine
   * - north
     - none
     - 0
     - supply taps only

The 137 east pins are 128 result bits, ``res_valid`` and ``res_ready``, five sync strobes, the
clock and the reset. A 60 um mouth holds at most 142 pins on one layer at the 0.42 um Metal3
pitch, with no spacing at all (R11). We alternate Metal3 and Metal5, each layer at 0.84 um
(every second track), so the 137 pins take 114 um and reach about 27 um past each side of the
mouth. Those pins turn in the 30 um east margin into the channel.

Each lane has 165 pins on Metal3 along the south end of its east edge, in three groups that
face the strips and the shared logic column. They
include the four 48-bit read buses (``rd_data_*``), which are registered at the lane edge and
again at the spine.

Power grid
----------

The lane's grid has Metal1 rails on each row, TopMetal1 straps that are its supply pins, and
Metal5 stripes that join the straps and cross the macros' Metal4 supply pins. A macro row is
64.36 um high, so the Metal5 pitch over the SRAM region is at most 30 um to put two stripes on
each macro. Straps and stripes start at 2.2 um on a 75.6 um pitch over the correlator. The
lane keeps TopMetal1 over its whole area.

The top's grid has TopMetal2 stripes across the whole block, dropping onto the lanes' TopMetal1
pins, and TopMetal1 trunks in the spine and the two side margins. Because the lanes own
TopMetal1, the trunks are the only north-south path at the top. Supply enters at three TopMetal2
taps per rail on the north edge and three on the south, one over each trunk.

The static drop limit is 2% per rail at 1.25 times full-load power. Lane and top drops add, so
the limit is divided as 0.5% in the lane and 1.5% at the top (R10). Sign-off measures the drop
at full-load power, so the limits become 0.5 / 1.25 = 0.4% and 1.5 / 1.25 = 1.2%, which is 4.8
and 14.4 mV of the 1.2 V supply.

For the trunk width we take about 120 mA per rail at full load, an estimate until the first
power run. Half of it comes from each edge and runs about 1.2 mm on TopMetal1 (0.021 ohm/sq). A
load spread evenly over the height drops 0.06 x 0.021 x 1,200 / (2W) = 0.76/W volts for W um of
trunk per rail, and a load drawn entirely at the centre twice that. The spine and the SRAM
strips lie near the centre, but the correlators lie towards the north and south edges, so we
plan on 0.86/W, a little above the even case. The 14.4 mV limit then needs W = 0.86 / 0.0144 =
60 um per rail: 40 um over the spine and 10 um in each side margin. The drop is checked at the
first routed run, and the spine trunks widen first if it fails.

Scan
----

Every flop is on a scan chain of at most 600 flops, and we plan at most 540 to leave room for
repair and ECO flops (550 in the spine, see below). There are 8 chains per lane and 8 for the spine, 40 in all, brought to the
south edge (*Masthead-CIR interface*, Top-level ports). A lane can therefore hold 8 x 540 =
4,320 flops. Chains stay inside one clock domain and one level, and no chain ends on the first
stage of a synchronizer. After the first synthesis each lane has chains 0 to 6 on ``clk_core``
(313 to 319 flops each, 327 from release 1.3 with the spare flops) and chain 7 on ``clk_ring``
(the 254-bit ring segment).

The spine's 3,442 flops are 2,719 on ``clk_core``, 610 on ``clk_sample`` and 113 on
``clk_ring`` (counted by the flow's scan stage on the current RTL). The core flops need five
chains and the sample flops two, which leaves one for the ring. The spine therefore has chains
32 to 36 on ``clk_core`` (549 to 553 flops with the spare flops), 37 and 38 on ``clk_sample``
(305 each) and 39 on ``clk_ring`` (113). The registered detector settings were limited to the critical ones to keep
the core chains under the plan's 540, and the registered threshold compare of the detector then
took them 9 flops past it, so the spine's chains are planned at 550. The lanes' chains are
complete inside the lanes and pass through the top from port to port.

The flow replaces the flops with scan flops before the power grid and stitches the chains by
location after global placement, from ``scan_in`` to ``scan_out`` at the south edge. A
synchronizer's first stage is always followed on its chain by its own second stage, so no chain
ends on it. This holds for the reset synchronizers as well. A scan shift simulation runs through
all chains on the final netlists.

Power
-----

Power is measured on three workloads:

* full load, the testbench's throughput run
* idle, all clocks running and no frame
* detection, lanes stopped and the detector reading

=======================================  ================
target                                   limit
=======================================  ================
idle standard-cell power                 15% of full load
detection standard-cell power            35% of full load
flops behind a clock gate                at least 90%
=======================================  ================

In idle all four lane root gates are closed. What still runs is the sample capture, the FIFO
with its discarding pops, the group count, the clock tree down to the lane root gates and the
few ungated lane registers (the first delay-line stage and the synchronizers). In detection each
lane opens its root gate only for the read path and one macro per cycle. Absolute figures are
set after the first power run on the routed database.

Release 1.1 drew 173.64 mW of standard-cell power at full load, and release 1.2 holds the
block to at most 156.3 mW, a tenth less, counted in the same way (each lane with its own run).
A third of release 1.1's power went into its clock trees, because the tree builder, given no
buffer list, made every tree buffer a ``sg13g2_buf_16``, even at leaves of eight flops. The
lane's trees now take ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above, with
``sg13g2_buf_16`` only at each root, which cut a lane's tree from 12.48 to 7.01 mW. The top
keeps ``sg13g2_buf_16``. Its branches run up to 2 mm, and with the smaller buffers a trial put
the spine's latest register 0.35 ns later and the sample clock's latest at 2.62 ns against its
2.7 ns limit.

Spare cells, decap and design rules
-----------------------------------

From release 1.3 both levels carry spare cells and decap in their base layers, and every data
net is held to a transition limit. The spares let a logic or timing fix after tapeout be made
in the metal layers alone (Metal-only ECO, below).

**Spare cells.** A cluster holds the gates that a small fix needs most, chosen from the
netlist's commonest cells, with a scan flop and two diodes, since a metal-only change cannot
add a diode.

======================  ========================  =====  ========
function                cell                      count  um²
======================  ========================  =====  ========
two-input NAND          ``sg13g2_nand2_1``        2      14.52
two-input NOR           ``sg13g2_nor2_1``         2      14.52
inverter                ``sg13g2_inv_1``          2      10.89
OR-AND-invert           ``sg13g2_o21ai_1``        1      9.07
AND-OR-invert           ``sg13g2_a21oi_1``        1      9.07
XOR and XNOR            ``sg13g2_xor2_1``,        2      29.03
                        ``sg13g2_xnor2_1``
two-input mux           ``sg13g2_mux2_1``         1      18.14
buffers                 ``sg13g2_buf_2``,         2      32.66
                        ``sg13g2_buf_8``
scan flop with reset    ``sg13g2_sdfrbpq_1``      1      63.50
antenna diode           ``sg13g2_antennanp``      2      10.89
tie cells               ``sg13g2_tielo``,         5      36.29
                        ``sg13g2_tiehi``
total                                             21     248.57
======================  ========================  =====  ========

Every input of a spare is tied low through one of its cluster's four ``sg13g2_tielo`` cells, at
most eight inputs a tie cell (the kit's fanout limit), and the flop's ``RESET_B`` is tied high.
Outputs stay open. An ECO takes an input off its tie net and puts it on a functional net, so a
spare never needs a new cell.

We ask for 2% of each level's standard-cell area. Release 1.2.2 had 390,116 um² of cells in a
lane and 503,287 um² at the top, which gives 32 and 41 clusters. A fix must also find its spare
close by, so every register must lie within 150 um of a cluster. The flow places the clusters
after global placement over the level's registers. It starts from the register nearest the
middle and adds, one at a time, the register farthest from every cluster so far, then moves
each cluster eight times to the mean of the registers nearest it, and finally onto its nearest
register, so that no cluster lands on a macro. While any register lies more than 140 um from a
cluster, it adds a cluster and starts again. The 10 um in hand cover legalization and repair. In
a trial of both levels on release 1.2.2's RTL the lane kept its 32 clusters, with every register
within 122 um at placement and 127 um once routed, and 2.01% of the routed lane's cells. The top
kept its 41, with every register within 131 um at placement.

Spares are named ``spare_NN_FUNCTION_K``, for example ``spare_07_nand2_1`` or
``spare_07_flop_0``, with tie nets ``spare_NN_low_K`` and ``spare_NN_high``. The ECO scripts and
the spare check find them by that name. Gates, tie cells and tie nets are marked don't-touch when
they are inserted, so repair, the closure ECOs and buffer removal leave them alone. The flops,
``spare_clock_gate`` and ``spare_clock_enable`` stay unmarked, because they share the scan
enable, the test enable, the reset and the clock with the logic, and the resizer stops on a net
that it must buffer when a load on it is marked (RSZ-3006), as does the tree builder on a marked
flop. No step removes or resizes them, and the spare check holds their cells. Spares are standard
cells and count in utilization.

**Spare flops and scan.** Every flop must be on a scan chain, so each spare flop has its scan
enable on ``scan_en`` and joins the chains when they are stitched. Its clock comes from a clock
gate of its own, ``spare_clock_gate`` (``sg13g2_slgcp_1``, test enable on the level's
``scan_en | test_mode``). In a lane it hangs below the root gate, which is closed in idle and
open in shift. On the free ``clk_core`` the tree builder gave the lane's 33 scattered leaves ten
``sg13g2_buf_16`` of their own, and the lane's idle power rose from 1.366 to 1.628 mW, which
would take the block's idle power to 19.58 mW, over its 19.47 mW (design review S3). The spine's
spare clock gate stays on the free ``clk_core``. Below the rotator's gate, the first choice, the
tree gave that branch no delay buffer, and the spine's clock cut (Clock gating and insertion)
could not take its three stages from it. On the free clock a trial top's idle power read
13.068 mW, against release 1.2.2's 13.065 mW. The gate's enable is ``spare_clock_enable``, a scan flop that
the core reset clears, whose D is tied low and which is clocked by the same gate. After a reset
the gate is closed and stays closed, so the spare flops see no clock edge in ``func`` and
``bist`` and draw no clock power. In ``shift`` the test enable opens the gate and the spare flops
shift like any other. Should a shift leave a 1 in the enable, the next functional edge loads
the tied 0 and closes the gate. A gate with its enable simply tied low does not serve, because
the timer then takes its clock as stopped in ``func`` and ``bist`` and the spare flops as
unclocked, which leaves their chain neighbours' scan inputs unconstrained.

The spare flops add 33 flops to a lane (32 and the enable) and 42 to the spine. A lane's seven
core chains grow from 318 to 323 flops to 327 each. The spine's five core chains hold up to 553
flops with them, so the spine's chain limit rises from 550 to 560, within the 600 that a chain may hold.

**Decap.** The kit's decap cells are MOS capacitors between the rails. From their transistors
in the kit's models (``scripts/decap/decap_capacitance.py``), ``sg13g2_decap_8`` gives 35.5 fF
at the typical corner and ``sg13g2_decap_4`` 17.9 fF, 2.79 and 2.47 fF per um², and the
``decap_8`` leaks 0.67 nA. The flow places decap with ``insert_decap`` before detailed routing,
where the power grid drops most, and fills the rest of the free rows with fill cells. Decap,
like fill, does not count in utilization.

The amount follows from the charge that each level switches in a cycle. At full load a lane
draws 31.8 mW of standard-cell power and the spine 22.8 mW (release 1.2.2), that is
P / (V² f) = 166 pF and 119 pF switched each cycle at 1.2 V and 133 MHz. In detection the spine
switches 175 pF. A lane takes 900 pF of decap, about 27,300 cells and 325,000 um², which is about
two thirds of the area that its cells and macros leave free. Decap is fixed in place once it is
inserted, because unlike fill it holds Metal1 inside and must not move under routed wires. In a trial the top's free rows,
which lie almost all in the spine, took 797 pF before they ran out, so the top takes 600 pF and
keeps about a quarter of them for antenna diodes and the closure ECO's cells.

As a first-order estimate of the droop, take all the charge of one cycle from the capacitance on
the die, with no help from the grid during the switching. With the decap alone, the droop is
V C_sw / (C_sw + C_decap): in a lane 1.2 x 166 / 1,066 = 187 mV (16%), and at the top
1.2 x 119 / 719 = 199 mV (17%) at full load and 1.2 x 175 / 775 = 271 mV (23%) in detection.
The gates of the cells that do not switch add to the decap. All input pins together hold 190 pF
in a lane and 220 pF at the top, which is more than the idle gates hold, and with all of it
counted the droop falls to 159, 152 and 211 mV. The grid helps as well, since its resistance and
the die's capacitance recharge in well under a nanosecond. If the charge is drawn over about
1.5 ns of the 7.5 ns cycle and the grid alone supplied it, the drop would be the static drop
scaled by 7.5 / 1.5, about 0.3% in a lane and 3.6% at the top, but that leaves out the
package's inductance, so it is no floor. These are estimates with their method, not results,
and the package is the integrator's.

**Data transition.** Every SDC sets ``set_max_transition 1.0`` on the design, so every data net
is held to 1.0 ns at every corner in every mode, and the flow's electrical repair works to it.
Before, only the cells' own limit of 2.507 ns applied, and release 1.2.2 had a 2.31 ns edge at
the slow corner on the enable of a FIFO entry's clock gate. The clock pins keep the clocks
check's 150 ps at the typical corner.

Metal-only ECO
--------------

A change after release is made on the routed database of the release, in metal alone, as a
scripted stage. It reads the release's final database and a list of changes, each one a spare
of a given function that takes the place of logic or splits a load. For each change the stage
takes the nearest unused spare of that function within 150 um of the logic that it serves, and
stops with a message naming the change when there is none. It moves the spare's inputs from their
tie net to the functional nets, connects its output, destroys the wires of every net whose pins
changed, and routes those nets again with an incremental global route and the detailed router.
An antenna fault on a new wire is fixed by routing (``repair_antennas -jumper_only``) or by
moving a spare diode onto the net, joined on the violating layer or below. The stage adds,
moves, resizes and removes no cell, fill and decap included, and places no new diode. Spares and
their tie nets are marked don't-touch, which the database enforces, so the stage clears the mark
on each spare that it takes and on its tie net.

OpenROAD's antenna check passes a ratio right up to the limit and leaves out the gate's own
Metal1 inside the cell, which the kit's deck counts. In release 1.3's top it passed a gate at a
cumulative ratio of 199.40, which the strict antenna probe read as 200.35 against 200. The base
flow repairs with a 30% margin on the global route, and detailed routing took some nets closer
to the limit than that. Before it routes, the stage therefore gives the nearest free spare diode
to each net with a gate whose cumulative ratio on a metal layer, in OpenROAD's report, comes
within 5% of its limit (``ECO_ANTENNA_MARGIN``). The detailed router also rips up nets that
the stage never touched, so after routing the nets within the margin take diodes the same way,
in up to two rounds, and the stage stops if any is still that close. The margin is small
because there are only two spare diodes in a cluster.

A net into a lane pin reaches its gates inside the lane, and OpenROAD reads no metal area of a
block pin, so at the top it counts only the top's own wires. The stage therefore adds the lane's
wires from the pin to each gate, as the cumulative ratio on each layer that
``make lane-pin-antenna`` writes from the routed lane, to the top's metal over that gate's area,
and takes the worst gate. A lane layer above the top's last one on the net counts with the top's
last ratio. The stage stops on a hardened level without a table, a pin without a row or a line
that it cannot read (``make level-antenna-bad-input``).

A spare flop taken into use needs more than its tied inputs: its clock moves from the spare clock
to a functional clock net and its ``RESET_B`` from the tie to a reset, while its scan input,
scan enable and place on its chain stay as they are. Every spare flop sits on a ``clk_core``
chain, so it may serve only ``clk_core`` logic. Moved to another clock it would mix domains on
a chain.

A spare is in use when its output drives a pin or port, a flop's beyond its scan chain, and a
diode when it sits on a net other than a tie net. The stage lists every spare that it takes, one
line each with the nets that it gave the pins (``spare_07_nand2_1 A=_1234_ B=_1240_ Y=eco_1``).
The spare check counts spares in use apart from free ones and holds them to that list. It fails
on a spare in use that the list leaves out, on a listed spare that is not in use and on a pin
that is on another net than listed, and without a list on any spare in use. An input of a spare
in use may stay on its tie net only where the list puts it there.

The stage writes its own database, DEF, GDS, netlist and list of spares beside the release's.
Sign-off runs on them with the level's configuration, whose ``[frozen]`` table keeps
``base_layers``, ``pins`` and ``outline`` against the release's final database, and ``equiv``
proves the new netlist against the synthesis of the changed RTL, which stands as a patch in
``eco/`` and is applied to a copy.
``make signoff`` builds the release's base from its RTL first and then the ECO stages.

Release 1.3.1 makes three such changes. In the lane, the thinnest setup path is the accumulate
adder's read-modify-write (design review P1), whose slowest gates have no larger size. No spare
lies near enough to split a load there: the nearest spare of each function is 54 to 131 um from
the gates of that path. In the placement estimate of release 1.3's lane, 14 of the 16 splits
with a spare of the same function or a spare buffer cost the path 29 to 493 ps, since the new
wire outweighed the load it took away, and the other two changed nothing. The lane's stage instead moves each critical input on that path to the like pin of the
same gate (two inputs of an XNOR, NAND or NOR, ``A1`` and ``A2`` of an AND-OR) where that gives
the path more slack. Each swap is judged with the routed parasitics, the two pins' nodes
exchanged in the SPEF (``flow/common/spef_swap.py``), since the pins lie within a micron of each
other, and is kept only if the path gains 2 ps and the thinnest path loses nothing. The nets of
that path and of the next thinnest path that span 30 um or more are then routed again under a
rule of twice the minimum spacing, which lowers the coupling that makes up much of their
capacitance. The metal alone changes, and the frozen check holds the cells.

In the top, the hold latch of design review D10 is mapped onto a spare ``sg13g2_a21oi_1`` and a
spare ``sg13g2_inv_1`` of the nearest cluster. The gate that joins the synchronized ring reset
and the copy hold keeps its place; its loads move to the inverter, whose net takes the RTL's
name ``lane_rst_ring_n``, and the a21oi's ``B1`` takes the synchronized reset after the test
mux, on the net that the core's own synchronizer of the ring reset reads. The fixed RTL is ``eco/lane_ring_hold.patch``, which adds ``cir_reset_hold`` behind the
copy hold. Synthesis of the fixed RTL takes that module as a black box, because ABC's mapping
crashes on its loop, and appends the module's own netlist, which is two kit cells already. The
loop is listed for sign-off and cut for timing at the a21oi's feedback input
(``flow/masthead_cir/eco_ring_hold.sdc``), which every mode of the top reads.

The top's stage also gives a spare diode to each net that comes within the antenna margin. On
release 1.4's top these are four nets, whose diodes stand 37 to 87 um from the gates, and none is
that close after routing. The lane has no net within the margin; its closest gate is at 89% of
its limit.

RTL freeze
----------

The RTL is frozen as of commit 1e1a40c. The first pass of both levels through the clock tree and
routing, and the lane's whole sign-off runs, called for the clock gates that open during their
domain's reset, the frame length limit above 4,096 symbols and the accumulate unit's assertion
of the cross-buffer rule. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The block outline is reviewed against the
routed cell area: the lane's 403,626 um² of cells and 201,957 um² of macros give 54% in an
outline of about 931 x 1,228 um.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - core release stage in each level, ring updates decided by the spine
     - flat timing of the core reset release into the lanes' root gates (-0.996 ns)
     - *Lane rebuilt at the 54% outline*
   * - one adder per macro in the accumulate unit, no select between the buffers
     - read-modify-write setup at sign-off, -0.324 ns on 48 endpoints through the buffers' select and the shared adder
     - *Lane and top rebuilt on one adder per macro*
   * - registered threshold compare in the detector
     - the top's last setup miss at sign-off, -0.424 ns from a magnitude register through the compare to the first hit
     - *Lane and top rebuilt on one adder per macro*
   * - record shift limited to 8 when it is loaded at the detection start
     - result record setup at global route, -0.04 ns through the limit compare and the shifters' select buffers
     - *Lane and top rebuilt on one adder per macro*
   * - ring copy check in the spine's ring control, in rtl/ from release 1.2
     - design review D5 and D6, shown by the timed ring reset run, which failed in 52 and 18 steps on release 1.0
     - *Ring copy check*, the ECO of release 1.1
   * - hold latch on the lanes' ring reset (``eco/lane_ring_hold.patch``), the metal-only ECO of release 1.3.1
     - design review D10, counted by the timed ring reset run in 47 and 17 steps on release 1.2.2
     - *Release 1.3.1*

