Static drop maps
================

The four pictures show the static drop on each rail from the ``ir`` check of each level's
whole sign-off run in the release run of release 1.2.2, 12d9ae2 (``runs/2026-12-26-spine-cut.rst``).
``make ir-map`` draws them from the solver's voltage at every supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run). Each bin of
15.12 um, two cell rows, shows the worst drop of the pins in it, on a scale from zero to the
rail's worst drop, in mV and in percent of the 1.20 V supply of the typical corner at which
sign-off takes the drop. Grey bins hold no pin of the rail, and the red cross marks the worst
pin. The outlines are the die and its macros (the four SRAMs in the lane, the four lanes at
the top), read from the run's own copy of its database.

===========================  ==========================================  =======  ==================  =================
picture                      run                                         commit   worst drop          at (x, y) um
===========================  ==========================================  =======  ==================  =================
``cir_lane_ir_VDD.png``      lane, ``build/signoff/cir_lane``, PASS      12d9ae2  0.729 mV, 0.0607%   (861.36, 355.83)
``cir_lane_ir_VSS.png``      lane, ``build/signoff/cir_lane``, PASS      12d9ae2  0.583 mV, 0.0486%   (898.32, 480.45)
``masthead_cir_ir_VDD.png``  top, ``build/signoff/masthead_cir``, OPEN   12d9ae2  8.602 mV, 0.7168%   (1299.36, 1323.00)
``masthead_cir_ir_VSS.png``  top, ``build/signoff/masthead_cir``, OPEN   12d9ae2  8.703 mV, 0.7253%   (969.36, 934.05)
===========================  ==========================================  =======  ==================  =================

The commit is the one whose project files the run read, and the script fails unless every
such file of the run equals that commit's. The limits are 0.4% in the lane and 1.2% at the top.

The file gives volts to 1 uV, so several pins can share the worst figure (3 on the lane's
VDD, 19 on the top's VDD, 2 on its VSS). The table names the first of them in the file, and
sign-off's own item may name another at the same figure (``clkbuf_3_6_0_u_spine.u_rotator.input_clk``
on the top's VDD).

The top's run counts each lane at the 34.85 mW of the lane's own full-load run, so the lanes'
current enters the top's grid at their TopMetal1 pins, and the top's total is 162.2 mW. Its worst
points lie in the spine near the block's centre, the farthest from the taps on the north and
south edges. Added per rail and taken at 1.25 times full load, the two levels' drops are 0.972%
on VDD and 0.967% on VSS against 2% (own check ``ir-split``, from the same two runs).
