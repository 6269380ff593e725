Lane and top rebuilt on one adder per macro
===========================================

Both levels were rebuilt from synthesis on three RTL changes, each read from a sign-off path,
and on flow changes at global route and in the lane's ECO. Every stage ran on 8 threads in the
project's build folder, the lane first and the top on the new lane's views.

Read-modify-write in the lane
-----------------------------

The lane's whole run of fb6bcb9 missed setup by 0.324 ns on 48 read-modify-write endpoints. Its
worst path, from ``u_sram_a_even.u_macro/A_DOUT[26]`` to ``A_DIN[40]``, had 2.40 ns between
the read data and the macro's setup, and spent it on a bank select (``and2_1`` and ``a21o_1``,
0.33 ns), seven rebuffer cells (0.93 ns) and the adder's own gates::

    5.500    6.917 ^ u_sram_a_even.u_macro/A_DOUT[26] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    0.159    7.075 ^ _26911_/X (sg13g2_and2_1)
    0.168    7.244 ^ _26919_/X (sg13g2_a21o_1)
    ...
    0.377    9.643 ^ .../_222_/Y (sg13g2_xnor2_1)
            -0.324   slack (VIOLATED)

Each bank had one adder for the read data of both buffers' macros, so the read data of two macros
met in a select before the add, and the adder sat between the two macros of its strip. The
rebuffer cells came from setup repair after global routing, which strung them into the adders
(-0.61 ns at global route, 32 chain buffers), and the routed lane's ECO could not size anything.

Three changes followed:

#. RTL: each macro has its own adder, fed by its own read data through one mask gate
   (``cir_lane_accumulate``). The select and the false paths between the buffers' macros in the
   lane's constraints are gone. The strips hold about 1,680 cells each instead of 1,160.
#. Flow: setup repair after global routing sizes cells and swaps pins only
   (``GRT_REPAIR_BUFFERING = 0``), and electrical repair keeps a 20% margin at every stage, since
   sign-off read ``A_DOUT[15]`` 8% over the global route's estimate.
#. ECO: the routed lane's last late gates take their next size through the database, and the
   register inputs within the hold margin get a delay cell, both before the global router is
   started in the session, which is what crashed the resizer there before.

Strips
------

With 18-row strips the first global route converged, but the route after repair failed::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    violation type: Horizontal congestion
        srcs: ... u_accumulate.write_data[47:24]\ALU_24_0_24_0_24_unused_CO_X_KOGGE_STONE/_001_ ...
        comment: capacity:24 usage:25 overflow:1
        bbox = (518.4000, 72.0000) - (525.6000, 79.2000) on Layer -

All three overflowing cells lay over the even strip's adders. The strips are now 20 rows
(75.6 um) high, which leaves the correlator 15 um less of the lane's height. Global route then
overflowed nowhere, before or after repair.

Lane stages
-----------

=====================  ========  ========  ======  =============  ================================
stage                  WNS (ns)  TNS (ns)  hold    area (um²)     note
=====================  ========  ========  ======  =============  ================================
placement              0.00      0.00              561,464
clock tree             0.00      0.00      +0.08   604,062
global route, 18 rows  \-        \-        \-                     GRT-0232 after repair
global route, 20 rows  -0.08     -0.08     +0.08   607,584        sizing only, no chain
detailed route         -0.03     -0.03     -0.04   607,584        0 markers, 6.6 minutes
ECO                    +0.08     0.00      +0.05   607,631        1 gate sized, 9 delay cells
=====================  ========  ========  ======  =============  ================================

Global route read -0.08 ns where the run of fb6bcb9 read -0.61 ns. After detailed routing two
port registers (``u_accumulate.request_load`` and ``request_tap[0]``, from ``acc_load`` and
``acc_tap[0]`` through their input buffers) missed hold at the fast corner by 0.045 and 0.040 ns,
because their clock arrived 0.15 ns after the registers' mean, from which the port budgets count.
The ECO put a ``sg13g2_dlygate4sd1_1`` in front of every data or scan input under the 0.08 ns hold
margin whose setup slack exceeded 1.5 ns (nine in all), and sized one ``nor2_1`` on the last late
path (0.35 ns output slew) to ``nor2_2``. The ECO's first pass also stopped on its fill check::

    [INFO DPL-0001] Placed 46256 filler instances.
    [INFO DPL-0001] Placed 0 filler instances.
    [ERROR FLW-0089] no fill cells in the rows

With no net to route again, the stage removed the fill it had just placed and placed it a second
time, and a second ``filler_placement`` in one session places nothing. The stage now fills the
rows only if they hold no fill.

The routed lane's utilization is 54.02% (``make utilization-lane``, target 54% within 1).

Top
---

The top's whole run of b3b1e8c missed setup by 0.424 ns at one endpoint::

    0.860    4.358 ^ u_spine.u_detector.g_magnitude[2].u_magnitude.magnitude[6]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    ...
    1.213    9.634 v _17851_/Y (sg13g2_nand4_1)
    ...
   -0.424   slack (VIOLATED)   u_spine.u_detector.first_position[1]

The path ran from a magnitude register, whose output drove 0.27 pF along the spine, through the
29-bit threshold compare and the first-hit select. The compare of every lane is now registered,
and the first hit is picked from those flops a cycle later (``HIT_STAGE``). Each pass drains a
cycle longer, and the bench's worst ``detect_cycles`` went from 227 to 230.

A first global route on the new RTL, still on the views of the lane of fb6bcb9, read -0.04 ns on
nine ``res_data`` endpoints. Their path started at ``frame_mag_shift``, limited the shift to 8,
and fanned the result out through three levels of buffers to the shifters of the three scaled
magnitudes. The limit is now applied when ``frame_mag_shift`` is loaded at the detection start,
so the shifters' selects come from the flops themselves, and the same global route read
-0.00 ns.

The 18 new flops took the spine's core flops from 2,691 to 2,709, past the five chains of 540
that the plan allows, and the placement stage stopped::

    [ERROR FLW-0033] clk_core has 2709 flops, more than 5 chains of 540

The spine's chains are now planned at 550, within the 600 that a chain may hold.

The other changes at the top come from the electrical and clock misses of b3b1e8c:

- Clock leaves that hold the tree's dummy loads are now split too. A rotator input leaf of five
  registers and one ``clkload`` inverter spanned 328 x 352 um and was left whole, so its clock
  slew read 173.94 ps against 150 at the typical corner. The tree stage now splits 151 leaves.
- Each spine ``scan_out`` port gets its ``sg13g2_buf_4`` once the chains are stitched, beside
  its pin.
- Electrical repair after the tree and after global routing keeps the 25% margin that
  placement keeps. The capture register ``group_i[12]`` had driven 340.6 fF to a FIFO entry
  940 um away.
- The ECO reads the routed top with sign-off's parasitics, sizes gates that slew over 0.25 ns
  on failing paths, gives the drivers of nets over a capacitance or slew limit their next size,
  and puts a delay cell in front of register inputs within 0.03 ns of a hold miss. Its first
  pass left one ``buf_1`` at 303 fF against 300 (sign-off ``electrical``, partial run), which
  the second pass sized to ``buf_2``.

Top stages, on the views of the new lane:

=====================  ========  ========  ======  =============  ================================
stage                  WNS (ns)  TNS (ns)  hold    area (um²)     note
=====================  ========  ========  ======  =============  ================================
placement              0.00      0.00              4,992,530
clock tree             0.00      0.00      +0.06   5,077,294      151 leaves split
global route           -0.08     -0.11     -0.05   5,088,427      no overflow
detailed route         +0.15     0.00      0.00    5,088,759      0 markers, 39 minutes
ECO                    +0.14     0.00      +0.04   5,088,862      7 delay cells, one buf_2
=====================  ========  ========  ======  =============  ================================

Gate-level start and the ring hold
----------------------------------

The top's first whole run on this layout (398b0ef) failed ``gatesim`` on the synthesized
netlist, 12 of 24 items, all from the random start of seed 2::

    [4.000 ns] %Error: cir_lane.sv:240: Assertion failed in masthead_cir_tb.dut.u_u_lane0: 'assert' failed.

At the first core edge the lane's release stage still held its random start value, because an
asynchronous reset that is already low when the simulation starts acts only at a clock edge. The
lane's macro access assertions now begin once the core reset has been seen low (aff1ece). The
lane synthesized from that RTL gave a byte-identical netlist, and ``--only gatesim`` then
passed 24 of 24. Make rebuilt the lane from synthesis all the same, since its RTL was newer, and
the global route report and the final database came out identical.

The hold on the lanes' ring reset then became one register (bc6fcfd, design review D4), and the
top was rebuilt from synthesis on it. The first partial run failed ``crossings``, because
synthesis names the new flop after the output it drives::

    fail unlisted/bist: 4 crossings with no [[crossing]] entry: u_spine.u_ring.lane_copy_pending (clk_core) to u_lane3.rst_ring_n (clk_ring)

The entry in ``signoff/masthead_cir.toml`` now names that flop (835933d). A review of the
change found two older faults of the hold, D5 and D6, which stay open.

=====================  ========  ========  ======  =============  ================================
stage                  WNS (ns)  TNS (ns)  hold    area (um²)     note
=====================  ========  ========  ======  =============  ================================
placement              0.00      0.00              4,992,977
clock tree             0.00      0.00      0.00    5,075,844      183 leaves split
global route           -0.08     -0.08     +0.04   5,086,707      rotator gate enable, no overflow
detailed route         +0.15     0.00      -0.01   5,087,300      0 markers after 21 iterations
ECO                    +0.15     0.00      +0.03   5,087,467      10 delay cells
=====================  ========  ========  ======  =============  ================================

Sign-off
--------

The first whole run of the rebuilt top met every timing and layout check but stopped on ``lvs``::

    ERROR lvs  10 of 11 items passed
        error inside/cir_lane: nothing shows that this macro is clean: give its SPICE as netlist,
        or give its gds and sign that off first

Make had written the lane's GDS again for the top's merge, and the new file differs from the one
that the lane's run had judged (the layout is the same, the file's hash is not). The lane's whole
run was made again on the current GDS, then the top's.

============  ========  ============================  ========  ========  ========================
level         commit    verdict                       setup     hold      open
============  ========  ============================  ========  ========  ========================
``cir_lane``  835933d   SIGNOFF OPEN, 28 passed       +0.080    +0.055    mutants 25 of 30
top           d32f4e7   SIGNOFF OPEN, 29 passed       +0.148    +0.039    mutants 24 of 30, levels
============  ========  ============================  ========  ========  ========================

Own checks on those runs: flat timing setup +0.080 ns and hold +0.039 ns in every mode (pass),
insertion 2.214 ns in the lane and 3.675 ns from the block pin, sample 2.164 ns, gating 93.4%
in the spine and 96.4% in the block, IR split 1.150% and 1.178% at 1.25 times full load, idle
11.19% and detection 29.18% of full-load cell power, scan shift, reset X and the BIST run on
the final netlists, all passing. ``make signoff`` was not run in one piece from a clean
checkout.
