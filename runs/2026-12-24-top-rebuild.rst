Top rebuilt on the lane at its 54% outline
==========================================

The top was rebuilt from synthesis on the spine RTL of 3fee130 and the views of the lane rebuilt
at 931.2 x 1,228.5 um (7c5881f), in the block outline of 2,283 x 2,537 um. Every stage ran on 8
threads in the project's build folder. Timing is at the slow corner with sign-off's 1.12 times
the nominal capacitance, ideal clocks at placement and propagated clocks after the tree.

Sample box
----------

The first placement of this floorplan held the sample capture and the whole FIFO, 1,328 cells,
in a box of 180 x 778 um at the west channel mouth, fixed while the rest was placed. It missed
setup by 14.4 ns, and the clock tree stage then read the same misses at its first repair::

    u_spine.u_detector.noise_product[31]$_SDFFCE_PN0P_/D    6.92   21.32  -14.41 (VIOLATED)
    tns max -4326.21    wns max -14.41

The path was the detector's noise product, a select register and a 17-bit ripple add, and its
cells lay between y = 550 and 2,360 um, so that nets of 0.1 to 0.2 pF joined neighbouring
gates. The box had taken the west half of the spine's centre, where the lanes' read buses and
the result link meet, and the placer spread the detector over the whole height around it. Two
placements from the same power grid database on 4 threads in a scratch folder settled it:

===========================================  ==========  ==========  ==========================
placement                                    WNS (ns)    TNS (ns)    capture cells, y (um)
===========================================  ==========  ==========  ==========================
capture and FIFO boxed, 180 um wide          -14.41      -4,326      (boxed)
nothing boxed                                0.00        0.00        449 to 1,360 (10% to 90%)
only the 147 capture cells, 100 um wide      -0.09       -0.12       1,205 to 1,326
===========================================  ==========  ==========  ==========================

A third placement with the large box and no routability mode stopped with GPL-0305 (the
placer diverged). The flow now boxes only the capture registers (``flow/masthead_cir/place.tcl``),
which keeps the sample capture's clock branch short as planned.

Adders
------

On that placement the clock tree stage met setup, and global routing converged with no
overflow (Metal2 39%, Metal3 31%), but repair with global-route parasitics stopped at -0.33 ns.
The worst path was still the noise product: 1.85 ns through the select register's fanout
buffers and then 5.1 ns through a ripple carry of 17 bits, two gates a bit::

    u_spine.u_detector.step_pairs_high  ->  u_spine.u_detector.noise_product[31]   -0.329 ns
    tns max -2.52    wns max -0.33    (23 endpoints after repair, all in the detector)

The lane had met the same fault in its accumulate adders, where mapped with the rest of the
logic ABC relaxed them to near ripple carry. The top now synthesizes its adders wrapped, each
as a Kogge-Stone prefix adder (``SYNTH_WRAPPED_ADDERS``), as the lane does. The noise product
left the worst paths:

==============  ===========  ===========  ==========  =========  ==================================
stage           WNS (ns)     TNS (ns)     hold (ns)   overflow   worst endpoint
==============  ===========  ===========  ==========  =========  ==================================
placed          0.00         0.00                                 
clock tree      -0.04        -0.04        +0.08                   ``u_spine.u_detector.first_path[16]``
global route    -0.19        -0.26        +0.01       0           ``u_spine.u_detector.first_path[16]``
==============  ===========  ===========  ==========  =========  ==================================

The two misses left at global route are the first-path fit: a zero test of ``curvature`` that
crosses 0.7 ns of wire to the divider step, then two wrapped adders of the divide in a row. The
database went on to detailed routing with these two endpoints open.

Detailed route and ECO
----------------------

The detailed router started from 19,491 violations and reached none; two antenna rounds (35
nets, then 2) each ended clean, about 40 minutes in all on 8 threads. The flow's report with
parasitics extracted at sign-off's corner scaling read one miss, on the fit's peak position::

    u_spine.u_detector.first_position[1]$_DFFE_PP_/D    10.41   10.75   -0.34 (VIOLATED)
    tns max -0.34    wns max -0.34    worst slack min 0.02

The path leaves a magnitude register whose Q drives 0.27 pF with a 0.85 ns slew, passes the
wrapped compare, and then a ``sg13g2_nand4_1`` that drives 0.07 pF of wire to a repair buffer
with a 1.29 ns slew (1.21 ns). The library has no stronger NAND4.

The resizer crashes on the loaded routed top, so the ECO tried a pass of its own that swapped
every cell on the failing path to the next drive strength of its function. It swapped an
``a21o`` and the two wire buffers to ``buf_16``, and the path got worse, because the stronger
buffers loaded the weak gates in front of them and one was legalized 24 um away::

    sized ECO     _17851_/Y (sg13g2_nand4_1)   1.213 -> 1.333 ns     tns max -0.50    wns max -0.50

The pass was dropped, and the ECO stage again only moves cells from router markers. There were
none, so it refilled the rows and ran the detailed router once more. Its report reads -0.42 ns
on the same endpoint, 0.09 ns worse than the routed report, from wires that the last router
pass redrew.

================  ==========  ==========  ==========  =========  =====  ==============================
stage             WNS (ns)    TNS (ns)    hold (ns)   overflow   DRC    note
================  ==========  ==========  ==========  =========  =====  ==============================
detailed route    -0.34       -0.34       +0.02       0          0      corner SPEFs, 13 iterations
ECO, sized        -0.50       -0.50       +0.02       0          0      dropped
ECO               -0.42       -0.42       +0.02       0          0      final database of 1111ba3
================  ==========  ==========  ==========  =========  =====  ==============================

The routed picture is ``masthead_cir_routed.png``.

Whole sign-off run
------------------

A partial run of the routed top (``--only`` without the function checks, DRC and mutants)
found two crossings that no entry listed, both from the release stage and copy hold of
f7b3d57, which the top had not been run with before::

    fail unlisted/func: 10 crossings with no [[crossing]] entry: u_spine.u_ring.copy_delay[1]
      (clk_core) to u_lane3.rst_ring_n (clk_ring), u_spine.u_ring_reset.stage2 (clk_ring) to
      u_spine.u_ring_seen_reset.stage2 (clk_core)

The core-side ring reset synchronizer now stands as a reset crossing as a whole, and the copy
hold into the lanes' ring reset is listed with its reason. It also showed that the shift-mode
reference (sdc) and the supply taps (LVS) are now met, so their pending rows went. The whole run
``signoff run signoff/masthead_cir.toml -j 8 --record`` on b3b1e8c then gave::

    SIGNOFF OPEN masthead_cir (not signed off): 26 passed; open: mutants, slack, clocks,
      electrical, levels; not applicable: frozen, rebuilt, record

DRC passed, with the lanes as black boxes whose own runs judge them, so the 16,384 off-grid
markers of the kit SRAM's pin shapes inside the lane GDS are no longer read at this level, and
that row went too. The run took about 25 minutes on 8 threads, most of it in the mutation check.

=============================  ===================  ===========================================
item                           4284911 (earlier)    b3b1e8c
=============================  ===================  ===========================================
setup, slow corner             -0.70 ns, 81 ends    -0.424 ns, 1 of 7,168 endpoints
hold, fast corner              +0.034 ns            +0.029 ns
clock slew, typical corner     194.69 ps, 5 pins    173.94 ps, 2 pins
electrical                     30 slew, 24 cap      2 slew (2.52 ns), 2 cap (340.6 fF), 4 unbuffered scan outputs
DRC, LVS, sdc, crossings       fail                 pass
IR drop, VDD and VSS           0.15%, 0.16% (no     0.85%, 0.96% (lanes counted, 186 mW)
                               lane current)
flat timing (own check)        -0.996 ns            -0.424 ns, no path across a lane boundary
                                                    misses; hold +0.030 ns
=============================  ===================  ===========================================

Not rerun here: ``make signoff`` in one piece from a clean checkout. The lane's whole run of
fb6bcb9, with the new bench, gave the same figures as before and 25 of 30 mutants.

After the run, the reason of the copy-hold crossing was corrected: it had said that each lane
releases its ring reset through a synchronizer of its own, but the lanes' ring flops take
``rst_ring_n`` directly, and the release comes from the spine's ring reset synchronizer. Only
the text changed, and ``--only crossings`` passed again (13 of 13).
