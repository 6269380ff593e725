Static drop maps
================

The four pictures show the static drop on each rail from the ``ir`` check of the last whole
sign-off run of each level. ``make ir-map`` draws them from the solver's voltage at every
supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run). Each bin of
15.12 um, two cell rows, shows the worst drop of the pins in it, on a scale from zero to the
rail's worst drop, in mV and in percent of the 1.20 V supply of the typical corner at which
sign-off takes the drop. Grey bins hold no pin of the rail, and the red cross marks the worst
pin. The outlines are the die and its macros (the four SRAMs in the lane, the four lanes at
the top), read from the run's own copy of its database.

===========================  ==========================================  =======  ==================  =================
picture                      run                                         commit   worst drop          at (x, y) um
===========================  ==========================================  =======  ==================  =================
``cir_lane_ir_VDD.png``      lane, ``build/signoff/cir_lane``, OPEN      fb6bcb9  0.892 mV, 0.0743%   (925.92, 491.40)
``cir_lane_ir_VSS.png``      lane, ``build/signoff/cir_lane``, OPEN      fb6bcb9  0.558 mV, 0.0465%   (721.92, 684.18)
``masthead_cir_ir_VDD.png``  top, ``build/signoff/masthead_cir``, OPEN   b3b1e8c  10.207 mV, 0.8506%  (1021.68, 1663.20)
``masthead_cir_ir_VSS.png``  top, ``build/signoff/masthead_cir``, OPEN   b3b1e8c  11.507 mV, 0.9589%  (982.28, 1326.57)
===========================  ==========================================  =======  ==================  =================

The commit is the one whose project files the run read, and the script fails unless every
such file of the run equals that commit's. The limits are 0.4% in the lane and 1.2% at the top.

The file gives volts to 1 uV, so several pins can share the worst figure (4 on the lane's
VDD, 14 on its VSS, 10 on the top's VDD). The table names the first of them in the file, and
sign-off's own item names another at the same figure (``hold9871`` and ``clkload8`` in the lane,
``clock_leaf_54`` on the top's VDD).

The top's run counts each lane at the 40.53 mW of the lane's own full-load run, so the lanes'
current enters the top's grid at their TopMetal1 pins, and the top's total is 186 mW. Its worst
points lie in the spine near the block's centre, the farthest from the taps on the north and
south edges. Added per rail and taken at 1.25 times full load, the two
levels' drops are 1.156% on VDD and 1.257% on VSS against 2% (own check ``ir-split``, from the
same two runs).
