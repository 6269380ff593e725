Detection power and the top's clock leaves, release 1.4.2
=========================================================

Release 1.4.1 drew 51.54 mW of standard-cell power in the detection workload, 0.85 mW over the
50.69 mW that releases 1.2 to 1.3.1 held and 0.03 mW over release 1.4's 51.51 mW. The cause
found in release 1.4.1's record is the top's new clock tree (114 delay buffers against 102).
Reading the top's power rows again showed where the clock power of the top really lies: every
one of its 1,519 clock buffers is a ``sg13g2_buf_16``, and they drew 17.69 mW of the top's
35.00 mW in detection. Of those, 803 drive registers and reach no lane.

Trials on fixed wires
---------------------

On release 1.4.1's final database, with sign-off's detection activity and parasitics, swapping
cells and reading power again gave (top's own cells, mW)::

    base                                    35.003
    85 delay buffers inside chains, buf_2   33.585   clocks up to 0.641 ns later (slow)
    85 delay buffers inside chains, buf_8   34.189
    803 spine leaves, buf_8                 31.242   clocks -0.031 to +0.117 ns (slow)
    803 spine leaves, buf_4                 29.218   clocks up to +0.498 ns (slow)

The leaves to ``sg13g2_buf_8`` save most for the least change, so the top's ECO stage now takes
each leaf driver that reaches no lane to ``sg13g2_buf_8`` and sends a driver back to
``sg13g2_buf_16`` where a register's clock moves by more than 0.03 ns, late at the slow corner or
early at the fast one, on the stage's parasitics (FLW-0179). On the routed database before the
stage, 580 of 802 leaves stayed smaller, with every clock within -0.029 to +0.030 ns, for
31.60 mW on fixed wires.

The stage's build
-----------------

The first try of the step stopped the stage at once: a loop variable named ``before`` wrote
over the table of cell masters that the stage compares against, and 47,050 cells were counted as
touched. The variable was renamed and the stage run again::

    [INFO FLW-0179] 580 of 803 spine clock leaves take sg13g2_buf_8 after 3 rounds
    [INFO FLW-0094] 590 cells moved, resized or added
    [INFO FLW-0096] 797 nets to route again

Every smaller leaf's nets are routed again, its parent net too, and some came back longer. Our
review of the step (design review E12) read the stage's routed result: 1,023 of 3,519 register
clocks moved by more than 0.03 ns, the worst, ``u_fifo.g_entry[15].stored[14]``, 0.348 ns later
at the slow corner, since its parent net now carries 0.395 pF of wire against 0.230 pF. The
stage's new second hold round, which extracts the routed result in a session of its own and
times it again (FLW-0187), found one scan input missing hold there and four within the margin::

    [INFO FLW-0100] u_spine.u_fifo.g_entry\[14\].stored\[14\]$_DFF_P_/SCD holds -0.054 ns, sg13g2_dlygate4sd1_1 added
    [INFO FLW-0187] 5 delay cells after the route

That round was written for design review E10 (release 1.4.1's hold of +0.001 ns), and it covers
hold alone. Setup, slew and insertion are left to sign-off on the final database. The lanes'
clock pins end at 1.307 to 1.379 ns at the slow corner (``eco.rpt``).

Figures
-------

Release 1.4.2 is 8151881. The lane and the top's base are release 1.4.1's builds, and the top's
ECO stage, metal-only stage, views and sign-off were made again with ``make -j2 signoff`` at 8
threads, then ``make antenna-strict``, the bad inputs and ``make sample-reset-timing`` with 3
threads each side by side, and ``make ring-reset-timing`` alone.

=============================================  ================  ================
figure                                         release 1.4.1     release 1.4.2
=============================================  ================  ================
detection, all cells (mW; at most 50.69)       51.54             48.31
idle, all cells (mW; at most 19.47)            19.38             18.43
full load, all cells (mW; at most 156.3)       151.86            150.53
top's own cells, detection / idle / full       35.00 / 13.82 /   31.77 / 12.87 /
(mW)                                           24.13             22.80
idle and detection against full load           12.76%, 33.94%    12.24%, 32.09%
top's full-load power goal (mW; 168.4)         163.98            162.66
top setup, slow corner (ns)                    +0.155            +0.081
top hold, fast corner (ns)                     +0.001            +0.016
flat setup / hold slow / hold fast (ns)        +0.138 / +0.212   +0.080 / +0.195
                                               / +0.001          / +0.016
top clock slew, typical (ps; 150)              78.4              92.8
spine's latest core register (ns)              3.674             3.687
lanes' latest core register (ns)               3.830             3.842
spine below the lanes (ns; plan 0 to 0.3)      0.156             0.154
sample insertion (ns; 2.7)                     2.240             2.493
top static drop VDD / VSS                      0.728% / 0.768%   0.723% / 0.709%
both levels at 1.25 times full load, VDD/VSS   0.995% / 1.013%   0.989% / 0.939%
strict antenna probe                           0 markers         0 markers
=============================================  ================  ================

The top's whole run ends SIGNOFF OPEN on the mutation bar alone (31 passed; 24 of 30 caught,
control 17 of 20), and ``make signoff`` ends ``VERDICTS PASS``. The top's worst setup path now
starts at ``u_spine.u_frame.frame_mag_shift[1]``, whose leaf ``clock_leaf_79`` is one of the
smaller drivers and is reached 0.359 ns after the frame control's gate, and ends at
``u_spine.u_result.res_data[38]``. In the power breakdown the top's clock tree and gates draw
14.79 mW in detection against 17.99 mW, the detector's own tree 7.34 against 9.60 mW.

The timed bad inputs fail as they must: the ring reset's in 4 of 4 steps, the sample view's and
the snapshot's in their sweeps, and ``make sample-reset-timing`` passes. The first
``make ring-reset-timing`` beside the other runs stopped on a simulator time-out
(``vvp timed out after 1800 s``) and was started again alone. It passed at both corners, 541
steps each, with no rise of the lanes' ring reset while the synchronized one was low, and D6
margins of 11,061 and 8,881 ps (10,996 and 8,861 ps in release 1.4.1).

Left open: the clock arrivals that the routing moved (E12), the two smaller leaves that
legalization moved (E13), and about 1 mW that a better choice of leaves would save (E14).
