# Fitted by scripts/rc_calibration.tcl on the extraction of release run 1.4.2 (routed.odb with
# routed_slow.spef and routed_fast.spef), after the clock rebuild, to be sourced after the
# platform's setRC.tcl. The values of release run 1.1's extraction, which this replaces, put the
# clock wires at 1.56 times their extracted capacitance per micron.
set_layer_rc -corner slow -layer Metal2 -resistance 4.42839e-04 -capacitance 1.29555e-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.40637e-04 -capacitance 2.07056e-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.34753e-04 -capacitance 1.95192e-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.39774e-04 -capacitance 1.93494e-04
set_layer_rc -corner slow -via Via1 -resistance 2.00817e-02
set_layer_rc -corner slow -via Via2 -resistance 2.00493e-02
set_layer_rc -corner slow -via Via3 -resistance 2.01067e-02
set_layer_rc -corner slow -via Via4 -resistance 2.01133e-02
set_wire_rc -corner slow -signal -resistance 1.37654e-03 -capacitance 2.32354e-04
set_wire_rc -corner slow -clock -resistance 1.71173e-03 -capacitance 1.47778e-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.42839e-04 -capacitance 1.01793e-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.40637e-04 -capacitance 1.62687e-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.34753e-04 -capacitance 1.53365e-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.39774e-04 -capacitance 1.52031e-04
set_layer_rc -corner fast -via Via1 -resistance 2.00817e-02
set_layer_rc -corner fast -via Via2 -resistance 2.00493e-02
set_layer_rc -corner fast -via Via3 -resistance 2.01067e-02
set_layer_rc -corner fast -via Via4 -resistance 2.01133e-02
set_wire_rc -corner fast -signal -resistance 1.37654e-03 -capacitance 1.82564e-04
set_wire_rc -corner fast -clock -resistance 1.71173e-03 -capacitance 1.16111e-04
