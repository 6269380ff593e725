Masthead-CIR integration notes
==============================

Masthead-CIR is a hard block with its samples on the west edge, the packet-sync strobes and the
result link on the east edge, and the register ring and test ports on the south edge. Supply
enters from above through TopMetal2 taps on the north and south edges. These notes tell chip
integration what the block needs from its surroundings. Ports, registers, records and ordering
rules are in *Masthead-CIR interface*, and sizes and budgets are derived in *Masthead-CIR
specification*.

Clocks
------

==============  ================================  ==========  ===============================
clock           source                            frequency   insertion inside the block
==============  ================================  ==========  ===============================
``clk_core``    anchor core clock, which also     133 MHz     at most 5.1 ns with the 5% late
                drives packet sync and ranging                derate
``clk_sample``  RF front end, forwarded with the  124.8 MHz   at most 2.7 ns with the derate
                samples
``clk_ring``    ring host                         25 MHz      no limit
==============  ================================  ==========  ===============================

The routed block of release 1.4.2 (commit 8151881) has these latest arrivals at the slow corner,
with the 5% late derate and the parasitics of its top's sign-off run (own check
``insertion-top``). The lanes' core figures are set by a spare flop, which sees no clock edge
outside test mode, and their latest functional register comes about 0.22 ns earlier. They
bound the insertion, and the packet-sync and ranging units are not balanced to them.

==============  =====================  =======================  ===============
clock           spine registers (ns)   lane registers (ns)      latest (ns)
==============  =====================  =======================  ===============
``clk_core``    3.687                  3.770 to 3.842           3.842
``clk_sample``  2.493                  none                     2.493
``clk_ring``    2.266                  2.355 to 2.429           2.429
==============  =====================  =======================  ===============

The three clocks are mutually asynchronous and need no phase relation. The ``sync_*`` and
``res_*`` budgets count from the arrival at one reference register, the spine's core register
nearest the mean of the spine's core registers (the lanes are block instances), and the
``ring_*`` budgets count the same way on ``clk_ring``. The packet-sync and ranging units and the
ring host must be balanced to that register's arrival, which the table gives midway between
its early and late arrivals with the derates, as the budgets take it (``make clock-reference``
on the same run). Balanced to the latest register instead, a neighbour on ``clk_core`` would
deliver every ``sync_*`` input about 0.7 ns later than was timed and take that much from the
ranging unit's hold margin on ``res_data`` and ``res_valid``.

==============  ==========================================  ===========  ===========
clock           reference register                          slow (ns)    fast (ns)
==============  ==========================================  ===========  ===========
``clk_core``    ``u_rotator`` (slow), ``u_frame`` (fast)    3.117        1.359
``clk_ring``    a spine ring segment register               2.048        0.911
==============  ==========================================  ===========  ===========

The sample budget counts from the ``clk_sample`` pin, so the chip must route ``clk_sample``
beside the 48 sample bits and keep their skew inside the front end's own budget.

In shift mode the tester drives all clock pins at 25 MHz.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_i``, ``smp_q``
     - ``clk_sample``
     - 0 to 3.6 ns, from the clock pin
     -
   * - ``sync_*``
     - ``clk_core``
     - 0 to 3.8 ns
     -
   * - ``res_ready`` in, ``res_data`` and ``res_valid`` out
     - ``clk_core``
     - 0 to 3.0 ns
     - 0 to 3.0 ns
   * - ``ring_in``, ``ring_shift`` and ``ring_update`` in, ``ring_out`` out
     - ``clk_ring``
     - 0 to 14 ns
     - 0 to 14 ns
   * - ``scan_in`` in, ``scan_out`` out, in shift
     - every clock
     - 0 to 14 ns
     - 0 to 14 ns

``scan_en`` and ``test_mode`` must be tied low, or driven low by the test controller, in
functional use. The tester raises ``test_mode`` before ``scan_en`` and lowers it after, and it
holds all three resets low across the fall of ``test_mode`` and for at least 200 ns after it,
because the reset release flops are on the scan chains.

Resets
------

Each of ``rst_core_n``, ``rst_sample_n`` and ``rst_ring_n`` is asynchronous and active low. A
reset must be held low for at least 200 ns with all clocks running, and the three may be
released in any order. Inside, each release takes two edges of each clock that it resets, and
the core release takes a third ``clk_core`` edge. A ``sync_detect`` in the first core cycle
after the internal release starts a frame. What each
reset alone does to the other domains is given in *Masthead-CIR interface*, Resets.

A core reset clears the configuration but not the ring, so the host restores it with a bare
update. A ring reset clears the ring, so the host must shift the whole configuration in again
before its next update. A ring reset that meets an update leaves every segment with the old
configuration or every segment with the new one, so after a ring reset the host shifts the
configuration in and updates again. The lanes' ring segments see a ring reset up to three core
cycles (22.6 ns) plus the reset path after ``rst_ring_n`` falls, while an update is being
copied. Until the first commit the code is all zero, and records formed before it carry no
useful result.

A sample or core reset restarts the group count (below), so the ranging unit must set up its
time base again after either.

Register ring
-------------

The ring is 1,124 bits long, so a full pass takes 44.96 us at 25 MHz. The spine's status bits
are the last 55 bits to leave ``ring_out``, so each status read is a full pass. A host works
in this order:

#. Shift the configuration in, bit 0 first (*Masthead-CIR interface*, Register ring).
#. Raise ``ring_update`` for one or more ring cycles with ``ring_shift`` low.
#. Keep ``ring_shift`` low for six ring cycles after ``ring_update`` falls.
#. Shift the same configuration in again while reading ``ring_out``. The last 55 bits out are
   the status snapshot taken by the update.

Because each update also copies the configuration, the host must shift the configuration back
in on each status read, for example by recirculating the bits it reads. It must also write
``bist_start`` as 0 on all updates except the one that requests a run, since each commit with
the bit set requests another run.

A configuration written during a frame is held as pending, shown as ``update_pending``. It is
committed in the first core cycle after a frame's last write in which no frame accumulates and
``sync_detect`` is low, and takes effect for the frames that start after that cycle. Frames that
each start before the previous frame's last write keep a frame accumulating in every cycle, so
they keep the configuration pending, and any BIST request with it, until the chain ends.

Memory BIST is requested by an update with ``bist_start`` set. From the request, new frames are
refused, and the run starts once no buffer is in use. The march takes ten accesses per word of
64 words, about 650 core cycles (5 us) by estimate. The host then polls with updates until
``bist_busy`` is clear and ``bist_done`` set, and reads the 16 ``bist_fail`` bits. The run
leaves both buffers holding zero.

Packet-sync strobes
-------------------

The packet-sync unit drives ``sync_detect``, ``sync_sfd``, ``sync_symbol``, ``sync_advance``
and ``sync_retard`` from ``clk_core``. Each core cycle in which a strobe is high counts as one
event, so each event must be exactly one cycle long.

``sync_detect`` starts a frame when a buffer is free. A second ``sync_detect`` while the frame
is still taking samples abandons it and starts again, so the unit must pulse it once per
detected preamble. ``sync_sfd`` ends the frame after the symbol in progress. A drift step is
``sync_symbol`` with exactly one of ``sync_advance`` and ``sync_retard``, and it takes effect
at the next symbol boundary inside the block (*Masthead-CIR interface*, Frames). A frame that
sees no ``sync_sfd`` ends at its length limit and sets ``no_sfd``.

Result link
-----------

The ranging unit takes records with ``res_valid`` and ``res_ready`` on ``clk_core``. A record is
held until it is taken, and records leave in the order their frames ended. While a record
waits, the next detection keeps its buffer, and a frame that then finds no free buffer is
refused and counted in ``lost``. To lose no frames, the ranging unit must take each record
before the following frame ends, and each frame must also last longer than the detection of
the frame before it, from that frame's last group to its record. A frame of one symbol lasts
about 270 core cycles, and a detection that searches the whole window takes up to 336 from the
last group (*Masthead-CIR specification*, Detection). Of one-symbol frames sent back to back
with such a search, some therefore find no free buffer and are refused, even when every record
is taken at once.

Group count and absolute time
-----------------------------

The record's ``group_count`` and ``first_path`` give the first path as an absolute sample time.
One sample is 1/499.2 MHz = 2.003 ns and one group is four samples. The time in samples after
group 0 is::

    t = 4 * group_count + first_path / 256

Group 0 is fixed by the reset releases (*Masthead-CIR interface*, Samples and the group count),
so the ranging unit needs the ``clk_sample`` edge at which they took effect. The simplest way is
to release ``rst_sample_n`` and ``rst_core_n`` from the ranging unit's own time base. The time
is that of the first path in symbol 0 of the frame, where the drift offset is zero.

When the first path lies before CIR position 0, it belongs to the previous symbol period. The
block then reports ``group_count`` = G0 - 127 and ``first_path`` = fp modulo 130,048, so the
formula needs no special case. For example, with G0 = 10,000, a peak at position 5, a search
of 20 positions and a first path found at position 500 with a fit of +64, the record carries
``group_count`` = 9,873 and ``first_path`` = 128,064, which gives t = 39,492 + 500.25 =
39,992.25 samples. That is 7.75
samples before position 0 of symbol 0.

``group_count`` counts modulo 2^32 and wraps every 2^32 / 124.8 MHz = 34.4 s. The ranging unit
must unwrap it against its own coarse time, which therefore has to resolve well under 34.4 s.
After a record with ``overrun`` set, groups have been lost and the count no longer equals the
sample time. Times from then on are invalid until the next sample or core reset.

Placement and supply
--------------------

The block measures 2,283 x 2,492 um (5.69 mm²), from four lanes of 931.2 x 1,205.82 um, the
360 um spine, channels of 59.64 um and the margins. It is placed in R0, with the RF front end to
the west, the packet-sync and ranging units to the east near mid-height where the result link
leaves, and the ring host and test controller to the south. The block uses all layers from Metal1
to TopMetal2, so no chip signal crosses it. Pin positions and layers are in *Masthead-CIR
specification*, Floorplan.

All 40 scan chains start and end at the south edge. The spine's chains 32 to 39 hold at most
553 flops and each lane's at most 327, so the tester flushes the block in 553 shift cycles.

Supply enters at six TopMetal2 taps per rail, three on the north edge and three on the south,
each over one of the block's north-south trunks (the west margin, the spine and the east
margin). The expected current per rail is given in *Masthead-CIR specification*, Power grid. The
block's static drop limit covers only its grid from the taps inward, and the chip grid must hold
its drop to the taps inside the chip's budget.

Fixed inside the block
----------------------

* ``A_DLY`` is tied to 1 on all 16 macros, and ``A_BIST_CLK`` is the macro's own clock.
* Functional writes mask bits 63:48 of each macro word.
* ``SAMPLE_WIDTH`` is 4 and is set at synthesis, not by a register.
* The memory BIST has no pins of its own. It is started and read through the ring.
* All clock gates open when ``scan_en`` or ``test_mode`` is high.

Spare cells and metal-only changes
----------------------------------

From release 1.3 both levels carry spare cells for a fix after tapeout, and decap. The spares
stand in clusters over each level's registers, so that every register lies within 150 um of
one: 32 clusters in each lane and 41 in the spine. A cluster holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_xor2_1``, an ``sg13g2_xnor2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_buf_2``, an
``sg13g2_buf_8``, a scan flop with reset (``sg13g2_sdfrbpq_1``) and two antenna diodes
(``sg13g2_antennanp``). Their inputs are tied low through the cluster's own tie cells, the
flop's reset is tied high, and their outputs are open. ``make signoff`` writes a map of every
spare of each level, with its cell, place, orientation and whether a change has taken it into
use, as ``cir_lane_spares.csv`` and ``masthead_cir_spares.csv`` in the hand-off folders, and
the project's ``spares`` check reports each cluster and its reach.

A spare is named ``spare_NN_FUNCTION_K`` (``spare_07_nand2_1``), its tie nets
``spare_NN_low_K`` and ``spare_NN_high``. Gates, diodes, tie cells and tie nets are marked
don't-touch, and a change must clear the mark on the spare and the tie net that it uses. Spare
flops sit on the ``clk_core`` scan chains and are clocked by ``spare_clock_gate``, which never
opens outside test mode. A flop taken into use needs its clock moved to a ``clk_core`` net and
its ``RESET_B`` to a reset. It stays on its chain and may serve only ``clk_core`` logic. The
decap cells are fixed in place and must not be moved, since they hold Metal1 under the routed
wires. A metal-only change is made as described in *Masthead-CIR specification*, Metal-only
ECO.

Release 1.4 ends in such a change at both levels. Its top uses two spares of the spine, an
``sg13g2_a21oi_1`` and an ``sg13g2_inv_1``, as the hold latch on the lanes' ring reset, and four
spare diodes on the nets whose antenna ratio came within 5% of the limit, all listed as in use in
the spare map. Its lane uses no spare: it swaps like pins of gates on the accumulate adder's
thinnest path and routes that path's long nets at twice the spacing. The hand-off constraints of the top
include ``masthead_cir_ring_hold.sdc``, which cuts the latch's loop for timing at the a21oi's
``A2`` input. A chip-level timing run must read it with the top's constraints, or the timer
breaks the loop where it chooses and may leave the lanes' ring reset untimed.

To make a further change, a script in the manner of ``flow/masthead_cir/eco_ring_hold.tcl`` is
run by ``flow/common/eco_metal.tcl`` on the released database: it finds the logic by query,
takes the nearest free spare of each function (``spare_near``), moves pins (``move_pin``) and
leaves the routing, the antenna repair, the spare diodes for nets near the antenna limit and the
check that no cell moved to the stage. The new
netlist is then proved against the synthesis of the changed RTL with ``equiv``, and the stage's
list of spares in use is handed to the spare check.

Every data net of the block is held to a transition of 1.0 ns at every corner, which the
constraints of every mode set, and the chip's constraints should keep that limit at the block's
ports.

Hand-off state
--------------

``make handoff`` writes each level's GDS, LEF, Liberty at the slow, typical and fast corners
(each in a session of its own), netlist, parasitics at each of the three corners and the
constraints of every mode into ``build/handoff``. The lane partition is signed off on these
views. The block is not, and its open items are listed in the README. A chip-level simulation
can use the kit's SRAM model. The project's own model in ``tb/sram/`` answers in the same way
when no fault plusarg is given (``make sram-model``) and can plant cell faults for BIST tests.

The views come from the final databases of release 1.4.1 (commit cf12a0d), which ``make signoff``
builds from RTL before the metal-only stages. Both levels hold spare cells and decap, and every
data net meets 1.0 ns. The lane is release 1.3.1's: its GDS and netlist carry the ECO's swapped
pins and re-spaced wires on the accumulate adder. The top is built from the spine's RTL of
release 1.4, and its GDS and netlist carry the hold latch on the lanes' ring reset and five
spare diodes, and its constraints include ``masthead_cir_ring_hold.sdc``. The
LEF of each level gives each signal pin the gate and diffusion areas of the cells on its net,
through the lanes for the top's ports. The spare maps (``*_spares.csv``) list every spare with
its place and whether it is in use. The lane's whole sign-off run ends PASS, while the top's
whole run ends OPEN on its mutation bar. The top's abstract and Liberty are
written from its routed database with the lanes inside.

=================  ================================================  ===========================
view               files                                             corners
=================  ================================================  ===========================
layout             ``masthead_cir.gds``, ``cir_lane.gds``
abstract           ``masthead_cir.lef``, ``cir_lane.lef``
timing             ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``     1.08 V 125 C, 1.20 V 25 C,
                                                                     1.32 V -40 C
netlist            ``masthead_cir.v``, ``cir_lane.v``
parasitics         ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``  as the Liberty
constraints        ``*_func.sdc``, ``*_shift.sdc``, ``*_bist.sdc``,
                   ``*_interface.sdc``
=================  ================================================  ===========================

At full load the block draws 162.7 mW at the typical corner by sign-off's count (each lane at
35.0 mW), about 136 mA per rail at 1.20 V. Its own static drop from the taps inward is 0.72% on
VDD and 0.71% on VSS at that power, and the lane's adds 0.07% on VDD and 0.04% on VSS. In the
bench's idle workload the standard cells draw 12.24% of their full-load power, and in detection
32.09%. The drop maps and the power table are in the project's run records.

What is still open at hand-off is listed in the README with its figures: the top's mutation
bar, the slew of 465 ps at the input of the clock buffer ``clock_leaf_73`` in the spine, and the
clock arrivals that the top's ECO stage moved by routing the smaller clock leaves' nets again,
which leave the top's setup at +0.081 ns and the sample insertion at 2.493 ns.
