Static drop maps
================

The four pictures show the static drop on each rail from the ``ir`` check of each level's
whole sign-off run in the release run of 89b525f (``runs/2026-12-25-release.rst``).
``make ir-map`` draws them from the solver's voltage at every supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run). Each bin of
15.12 um, two cell rows, shows the worst drop of the pins in it, on a scale from zero to the
rail's worst drop, in mV and in percent of the 1.20 V supply of the typical corner at which
sign-off takes the drop. Grey bins hold no pin of the rail, and the red cross marks the worst
pin. The outlines are the die and its macros (the four SRAMs in the lane, the four lanes at
the top), read from the run's own copy of its database.

===========================  ==========================================  =======  ==================  =================
picture                      run                                         commit   worst drop          at (x, y) um
===========================  ==========================================  =======  ==================  =================
``cir_lane_ir_VDD.png``      lane, ``build/signoff/cir_lane``, OPEN      89b525f  0.699 mV, 0.0583%   (861.36, 355.83)
``cir_lane_ir_VSS.png``      lane, ``build/signoff/cir_lane``, OPEN      89b525f  0.674 mV, 0.0562%   (882.24, 457.38)
``masthead_cir_ir_VDD.png``  top, ``build/signoff/masthead_cir``, OPEN   89b525f  10.343 mV, 0.8619%  (1313.52, 1557.87)
``masthead_cir_ir_VSS.png``  top, ``build/signoff/masthead_cir``, OPEN   89b525f  10.639 mV, 0.8866%  (963.60, 1228.50)
===========================  ==========================================  =======  ==================  =================

The commit is the one whose project files the run read, and the script fails unless every
such file of the run equals that commit's. The limits are 0.4% in the lane and 1.2% at the top.

The file gives volts to 1 uV, so several pins can share the worst figure (3 on the lane's
VDD, 17 on its VSS, 2 on the top's VDD, 4 on its VSS). The table names the first of them in the
file, and sign-off's own item may name another at the same figure (``clkbuf_4_12__f_clk_core_regs``
on the lane's VSS, ``wire15268`` on the top's VSS).

The top's run counts each lane at the 40.41 mW of the lane's own full-load run, so the lanes'
current enters the top's grid at their TopMetal1 pins, and the top's total is 185.7 mW. Its worst
points lie in the spine near the block's centre, the farthest from the taps on the north and
south edges. Added per rail and taken at 1.25 times full load, the two
levels' drops are 1.150% on VDD and 1.178% on VSS against 2% (own check ``ir-split``, from the
same two runs).
