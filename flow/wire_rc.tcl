# Fitted by scripts/rc_calibration.tcl on the extraction of release run 1.1 (routed.odb with
# routed_slow.spef and routed_fast.spef), to be sourced after the platform's setRC.tcl.
set_layer_rc -corner slow -layer Metal2 -resistance 4.43490e-04 -capacitance 1.29494e-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.40838e-04 -capacitance 2.11769e-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.35837e-04 -capacitance 1.90507e-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.39781e-04 -capacitance 2.19831e-04
set_layer_rc -corner slow -via Via1 -resistance 2.00777e-02
set_layer_rc -corner slow -via Via2 -resistance 2.00504e-02
set_layer_rc -corner slow -via Via3 -resistance 2.00930e-02
set_layer_rc -corner slow -via Via4 -resistance 2.01171e-02
set_wire_rc -corner slow -signal -resistance 1.77647e-03 -capacitance 2.60213e-04
set_wire_rc -corner slow -clock -resistance 1.51901e-03 -capacitance 2.30273e-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.43490e-04 -capacitance 1.01745e-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.40838e-04 -capacitance 1.66390e-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.35837e-04 -capacitance 1.49684e-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.39781e-04 -capacitance 1.72724e-04
set_layer_rc -corner fast -via Via1 -resistance 2.00777e-02
set_layer_rc -corner fast -via Via2 -resistance 2.00504e-02
set_layer_rc -corner fast -via Via3 -resistance 2.00930e-02
set_layer_rc -corner fast -via Via4 -resistance 2.01171e-02
set_wire_rc -corner fast -signal -resistance 1.77647e-03 -capacitance 2.04453e-04
set_wire_rc -corner fast -clock -resistance 1.51901e-03 -capacitance 1.80929e-04
