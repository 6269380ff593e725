Static drop maps
================

The four pictures show the static drop on each rail from the ``ir`` check of each level's
whole sign-off run in release 1.4.1's build, cf12a0d (``runs/2026-12-28-top-figures.rst``).
``make ir-map`` draws them from the solver's voltage at every supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run). Each bin of
15.12 um, two cell rows, shows the worst drop of the pins in it, on a scale from zero to the
rail's worst drop, in mV and in percent of the 1.20 V supply of the typical corner at which
sign-off takes the drop. Grey bins hold no pin of the rail, and the red cross marks the worst
pin. The outlines are the die and its macros (the four SRAMs in the lane, the four lanes at
the top), read from the run's own copy of its database.

===========================  ==========================================  =======  ==================  =================
picture                      run                                         commit   worst drop          at (x, y) um
===========================  ==========================================  =======  ==================  =================
``cir_lane_ir_VDD.png``      lane, ``build/signoff/cir_lane``, PASS      cf12a0d  0.817 mV, 0.0681%   (920.40, 483.33)
``cir_lane_ir_VSS.png``      lane, ``build/signoff/cir_lane``, PASS      cf12a0d  0.509 mV, 0.0424%   (898.56, 480.06)
``masthead_cir_ir_VDD.png``  top, ``build/signoff/masthead_cir``, OPEN   cf12a0d  8.735 mV, 0.7279%   (1300.32, 1580.04)
``masthead_cir_ir_VSS.png``  top, ``build/signoff/masthead_cir``, OPEN   cf12a0d  9.218 mV, 0.7682%   (969.36, 979.41)
===========================  ==========================================  =======  ==================  =================

The commit is the one whose project files the run read, and the script fails unless every
such file of the run equals that commit's. The limits are 0.4% in the lane and 1.2% at the top.

The file gives volts to 1 uV, so several pins can share the worst figure (2 on the lane's
VDD, 8 on the top's VDD, 2 on its VSS). The table names the first of them in the file, and
sign-off's own item may name another at the same figure (``antenna_229`` on the top's VDD).

The top's run counts each lane at the 34.96 mW of the lane's own full-load run, so the lanes'
current enters the top's grid at their TopMetal1 pins, and the top's total is 164.0 mW. Its worst
points lie in the spine, the farthest from the taps on the north and south edges. Added per rail
and taken at 1.25 times full load, the two levels' drops are 0.995% on VDD and 1.013% on VSS
against 2% (own check ``ir-split``, from the same two runs).
