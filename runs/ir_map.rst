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

===========================  =========================================  =======  =================  =================
picture                      run                                        commit   worst drop         at (x, y) um
===========================  =========================================  =======  =================  =================
``cir_lane_ir_VDD.png``      lane, ``build/signoff/cir_lane``, OPEN     4ff9389  1.026 mV, 0.0855%  (814.80, 340.20)
``cir_lane_ir_VSS.png``      lane, ``build/signoff/cir_lane``, OPEN     4ff9389  0.706 mV, 0.0588%  (491.76, 677.01)
``masthead_cir_ir_VDD.png``  top, ``build/signoff/masthead_cir``, FAIL  4284911  1.780 mV, 0.1483%  (1264.80, 483.84)
``masthead_cir_ir_VSS.png``  top, ``build/signoff/masthead_cir``, FAIL  4284911  1.952 mV, 0.1627%  (915.32, 1175.88)
===========================  =========================================  =======  =================  =================

The commit is the one whose project files the run read, and the script fails unless every
such file of the run equals that commit's. The limits are 0.4% in the lane and 1.2% at the top.

The file gives volts to 1 uV, so several pins can share the worst figure (15 on the lane's
VDD, 5 on the top's VDD). The table names the first of them in the file, and sign-off's own
item names another at the same figure (``crossing_19044`` at (818.86, 339.71) in the lane,
``clkbuf_5_12_0_clk_core_regs`` at (1256.88, 484.35) at the top).

The top's run found no lane report while it ran, so its power is the top's own cells alone
(20.94 mW) and the lanes drew no current in its drop. The top's maps are therefore estimates,
and they show the spine's own load only. The lanes' current, about 42 mW each, enters the
top's grid at the lanes' TopMetal1 pins, so the top's drop will be larger once its ``ir``
check is run again with the lane's report in place. That has not been run.
